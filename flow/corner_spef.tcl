# SPEF of one level's final layout at the typical, slow and fast RC corners
# The kit's extraction rules hold one nominal corner. Sign-off times the slow corner at maximum RC and
# the fast one at minimum RC, which its parasitics show as every capacitance scaled by 1.12 and 0.88
# with the resistance kept, so the other two corners are made the same way.

source $env(CORNER_SPEF_SETTINGS)

read_kit slow
read_def $env(CORNER_SPEF_DEF)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $env(CORNER_SPEF_PREFIX).typ.spef

# adjust_rc scales the extracted values each time, not the last scaled ones.
foreach {corner factor} {slow 1.12 fast 0.88} {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $env(CORNER_SPEF_PREFIX).$corner.spef
}
