# Core clock gate slowed far beyond any corner, so its branch arrives late
set_timing_derate -late -cell_delay 4.0 [get_cells u_cg_write.u_icg]
