# kelvin_sce, functional mode (ps, fF)

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]

# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]

# read from the project root, as the flow and sign-off do
source constraints/kelvin_sce.ports.sdc
