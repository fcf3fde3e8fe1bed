# Functional mode with core_clk at 500 ps, which no layout of sce meets.
# Flat timing must report setup misses on it and exit non-zero.
source constraints/sce.func.sdc
create_clock -name core_clk -period 500 [get_ports core_clk]
