# ----------------------------------------------------------------------------
# eco_extract.tcl  Routed database to SPEF, kit cut resistances
# ----------------------------------------------------------------------------

read_db $::env(ECO_EXTRACT_ODB)

# Cut resistances as sign-off's extraction sets them
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(ECO_EXTRACT_SPEF)
