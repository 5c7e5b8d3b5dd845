# REGISTER NAMES
# Sign-off pairs registers with the RTL by name. The memory passes widened the merge's control array into two
# 116-bit words, and FSM recoding gave end_lanes and the APB state new encodings under their old names, so arrays
# are mapped word by word here and no state register is recoded.
yosys proc
yosys memory -nowiden
yosys setattr -set fsm_encoding "\"none\"" w:*
