# EXTRACTION
# The technology LEF gives the cuts no resistance, so they get the values that sign-off's own
# extraction uses. The rules are nominal, and the slow and fast corners take their
# capacitance 12% higher and lower, as sign-off does, by the SPEF's capacitance unit.
set_thread_count $::env(THREADS)
read_db $::env(EXTRACT_ODB)
set prefix $::env(EXTRACT_PREFIX)
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${prefix}_typ.spef
foreach {corner unit} {slow 1.12 fast 0.88} {
  exec sed -e "s/^\\*C_UNIT 1 PF$/*C_UNIT $unit PF/" ${prefix}_typ.spef > ${prefix}_$corner.spef
  if {[catch {exec grep -q "^\\*C_UNIT $unit PF$" ${prefix}_$corner.spef}]} {
    utl::error FLW 80 "${prefix}_typ.spef has no capacitance unit of 1 pF."
  }
}
