# ============================================================================
# armed_reset.ys    Miter model, flat, gates left for ungate.py
# ============================================================================

hierarchy -top armed_reset
proc
flatten
opt -nodffe -nosdff
opt_clean -purge
write_rtlil armed_gated.il
