`verilator_config
// Only the design is traced. Tracing the bench stops Verilator 5.046 with an
// internal error (V3Localize, AstVarRef not under function).
tracing_off -scope "dijon_wdrc_tb"
tracing_on -scope "dijon_wdrc_tb.dut*"
