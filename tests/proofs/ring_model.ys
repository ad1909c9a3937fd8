# ============================================================================
# ring_model.ys    Ring and engine model, flat, macros cut
# ============================================================================

hierarchy -top ring_engine
proc
flatten
cutpoint t:fakeram_256x128 t:fakeram7_256x256 t:ifft_butterfly
opt_clean -purge

# Mapped memories keep only the bits that the checks read
memory_map
opt -nodffe -nosdff
opt_clean -purge
write_rtlil ring_gated.il
