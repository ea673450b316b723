`verilator_config

// Trace the cells and the design, not the bench or the memory arrays
tracing_off -file "*/reconstructor_tb.sv"
tracing_off -file "*/activity_probe.sv"
tracing_off -file "*/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
tracing_off -file "*/memory_models.sv"
