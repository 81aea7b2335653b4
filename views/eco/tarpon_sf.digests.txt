ba4f217cb8b0d29a06f4f3f3659f1e4553fb21f424ae4441d5723826ea5aff69  tarpon_sf.v
80a37ba9be2fc79011076579ea276a4c9eba39d0673a282ab74255625f09c419  tarpon_sf_slow_1p08V_125C.spef
70f3bf5e177ef3aa07afa5e334557c937f1450a322ff7c5597264cb10520f29d  tarpon_sf_fast_1p32V_m40C.spef
