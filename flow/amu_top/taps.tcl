# Well taps

source $::env(FLOW_DIR)/libraries.tcl
load_stage 3_pins

# Insert taps and end caps
# A pitch of 25 um keeps every cell within 25 um of a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

save_stage 4_taps
