# Setup repair before legalization

# ORFS repairs setup only once the clock tree is built. Repairing here lets
# the placed database, and the partition views written from it, show the
# timing that the later stages start from.
estimate_parasitics -placement
repair_timing_helper -setup
