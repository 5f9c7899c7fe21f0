# Arithmetic stages of the data path

# Name the stage of a register from its name, or give nothing
#
# The arithmetic stages are the butterflies and the two rotator stages of both
# transforms, and stages 4 to 6 of the weighting slice. Stage 3 of the slice
# steers the macros' read data, so it is listed but left out of the spread.
proc stage_of {name} {
  set transforms {fwd forward inv inverse}
  if {[regexp {^u_(fwd|inv)_fft\.stage\[(\d+)\]\.u_butterfly\.} $name -> unit step]} {
    return [list "[dict get $transforms $unit] step $step butterfly" 1]
  }
  if {[regexp {^u_(fwd|inv)_fft\.stage\[(\d+)\]\.twiddle\.u_twiddle\.u_(lo|hi)_rotator\.(re|im)_(cosine|sine)} $name -> unit step]} {
    return [list "[dict get $transforms $unit] step $step rotator products" 1]
  }
  if {[regexp {^u_(fwd|inv)_fft\.stage\[(\d+)\]\.twiddle\.u_twiddle\.u_(lo|hi)_rotator\.(data_out|clamp_flags)} $name -> unit step]} {
    return [list "[dict get $transforms $unit] step $step rotator sum" 1]
  }
  if {[regexp {^u_bin_weight\.u_\w+\.(common|real|imaginary)_product} $name]} {
    return [list "weighting stage 4, products" 1]
  }
  if {[regexp {^u_bin_weight\.u_\w+\.product_(re|im)} $name]} {
    return [list "weighting stage 5, post-adds" 1]
  }
  if {[regexp {^u_bin_weight\.(y_lo|y_hi|sat_events)\[} $name]} {
    return [list "weighting stage 6, sum and rounding" 1]
  }
  if {[regexp {^(u_bin_store\.(x_lo|x_hi|p_lo|p_hi)|u_coef_store\.(a_lo|b_lo|a_hi|b_hi))\[} $name]} {
    return [list "weighting stage 3, SRAM read aside" 0]
  }
  return ""
}
