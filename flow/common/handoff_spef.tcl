read_db $::env(VIEW_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The kit's rules hold one nominal model, so the slow and fast corners scale every capacitance by VIEW_RC_SCALE
# (1.12 for max RC, 0.88 for min RC), the spread at which the sign-off times them. Resistance stays nominal.
if { $::env(VIEW_RC_SCALE) != 1 } {
  adjust_rc -cc_factor $::env(VIEW_RC_SCALE) -gndc_factor $::env(VIEW_RC_SCALE)
}
write_spef $::env(VIEW_OUT)
