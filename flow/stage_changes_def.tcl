# ============================================================================
# stage_changes_def.tcl    DEF of a stage that saved only its database
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
