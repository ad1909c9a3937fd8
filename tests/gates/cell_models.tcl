# ============================================================================
# cell_models.tcl    Simulation models of the kit's cells from Liberty
# ============================================================================

set out_file $::env(CELL_MODELS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Functions are the same at every corner, so the SS files serve.
foreach vt {LVT SLVT} {
    foreach lib [list asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                      asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
                      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
                      asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        yosys read_liberty -ignore_miss_func $lib_dir/$lib
    }
}

# Liberty gives the clock gates no function, so they get no model here.
# Theirs are in tests/gates and tb/models.
yosys write_verilog -noattr $out_file
