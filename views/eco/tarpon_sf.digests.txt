36de313bc8b5f702b310b5bae2edae45f5598c448747439b9d93d28fb988e22a  tarpon_sf.v
14d9cccdbd1f48c8634054e1d9c83848977818618caf743e733cb0444c410d30  tarpon_sf_slow_1p08V_125C.spef
31e3e2134b6a4ac4d28d7355bcae05b011214da9b0dbd44c1907053505e8c600  tarpon_sf_fast_1p32V_m40C.spef
