set ::env(METAL_CONE_SYNTH) none
