# kelvin_sce, scan shift mode (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]

# Shift mode holds every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers, so resets come straight from their ports.
set_case_analysis 1 [get_ports test_mode]

# read from the project root, as the flow and sign-off do
source constraints/kelvin_sce.ports.sdc
