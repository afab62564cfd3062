# the verdict outputs with 4.5 ns of output delay, more than any register's
# wire to its pin leaves
source constraints/func.sdc
set_output_delay {*}$core -max 4.5 [get_ports vd_*]
