{
  "top": "binner",
  "prefix": "eco_clear",
  "new_registers": [
    {"name": "u_axi_regs.clear_toggle", "master": "SDFHx1_ASAP7_75t_R", "clock": "axi_clk", "chain_clock": "axi_clk"},
    {"name": "u_axi_regs.clear_copy", "master": "SDFHx1_ASAP7_75t_R", "clock": "clk", "chain_clock": "clk"}
  ],
  "clear": {
    "registers": ["u_axi_regs.clear_toggle", "u_axi_regs.clear_copy"],
    "differ": "XOR2x1_ASAP7_75t_R",
    "equal": "XNOR2x1_ASAP7_75t_R",
    "and": "AND2x2_ASAP7_75t_R",
    "or": "OR2x2_ASAP7_75t_R"
  },
  "reset_register": "u_reset_pipe.core_reset_n",
  "cleared_registers": [
    "u_axi_regs.g_counter[*].count_bytes[*][*]",
    "u_axi_regs.g_counter[*].low_full",
    "u_axi_regs.g_counter[*].full[*]",
    "u_axi_regs.g_counter[*].g_double.low_high",
    "u_axi_regs.coverage_sum[*]"
  ]
}
