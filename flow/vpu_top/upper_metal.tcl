# Upper metal resistance

# Give M8 and M9 the extraction rules' sheet resistance, since the platform
# leaves it at zero and the drop analysis then stops (PSM-0021). No signal
# runs there, so their capacitance is simply taken as M7's.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030e-01
