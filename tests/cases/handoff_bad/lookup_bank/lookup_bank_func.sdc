# =============================================================================
# lookup_bank_func.sdc  Functional clock alone
# =============================================================================
create_clock -name core_clk -period 889 [get_ports core_clk]
