# Clock uncertainty given for both checks

# A set_clock_uncertainty on pins, or on one pair of clocks, replaces the
# clock's own value for that check only. Given with -hold alone it leaves
# setup at zero in OpenSTA, so every object list that a file names must get
# a -setup and a -hold value, or one command that sets both.
# usage: tclsh scripts/check_uncertainty.tcl FILE.sdc ...
if { [llength $argv] == 0 } {
    puts "uncertainty: FAIL, no constraint file given"
    exit 1
}

set misses 0
foreach file $argv {
    if { [catch { open $file } channel] } {
        puts "uncertainty: FAIL, cannot read $file"
        exit 1
    }
    set lines [split [read $channel] "\n"]
    close $channel

    # Gather the checks given for each object list
    set given [dict create]
    set commands 0
    set number 0
    foreach line $lines {
        incr number
        set text [string trim $line]
        if { ![string match "set_clock_uncertainty *" $text] } {
            continue
        }
        incr commands
        set words [regexp -all -inline {\[[^]]*\]|\S+} $text]
        set checks {}
        set target {}
        set value ""
        for { set index 1 } { $index < [llength $words] } { incr index } {
            set word [lindex $words $index]
            switch -glob -- $word {
                -setup { lappend checks setup }
                -hold { lappend checks hold }
                -from - -to - -rise_from - -fall_from - -rise_to - -fall_to {
                    incr index
                    lappend target $word [lindex $words $index]
                }
                -* {
                    puts "uncertainty: FAIL, $file:$number: option $word is not understood"
                    exit 1
                }
                default {
                    if { $value eq "" } {
                        set value $word
                    } else {
                        lappend target $word
                    }
                }
            }
        }
        if { $value eq "" || [llength $target] == 0 } {
            puts "uncertainty: FAIL, $file:$number: no value or no object: $text"
            exit 1
        }
        if { [llength $checks] == 0 } {
            set checks {setup hold}
        }
        foreach check $checks {
            dict lappend given $target $check
        }
    }

    # Report each object list that lacks a check
    dict for {target checks} $given {
        foreach check {setup hold} {
            if { $check ni $checks } {
                puts "uncertainty: MISS $file: $target has no -$check value"
                incr misses
            }
        }
    }
    puts "uncertainty: $file, $commands commands, [dict size $given] object lists"
}

if { $misses > 0 } {
    puts "uncertainty: FAIL, $misses checks without a value"
    exit 1
}
puts "uncertainty: PASS"
