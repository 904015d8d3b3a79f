# SCAN ENABLE
# scan_en drives every scan flop and clock gate, about 15,500 pins. Port buffering skips an input under case
# analysis, and so does the resizer's repair of its net. The port gets a buffer here, and the case analysis
# is lifted for this session alone, so that repair_design builds the net's buffer tree. Later steps read
# the constraints with the case analysis in place again.
unset_case_analysis [get_ports scan_en]
insert_buffer -buffer_cell $::env(SCAN_ENABLE_BUFFER) -net scan_en -buffer_name scan_enable_input

# test_mode reaches the reset bypass of each reset synchronizer across the die. Held by case analysis, its net
# was never buffered and its far loads saw 570 ps of slew, so it gets the same treatment.
unset_case_analysis [get_ports test_mode]
insert_buffer -buffer_cell $::env(SCAN_PORT_BUFFER) -net test_mode -buffer_name test_mode_input
