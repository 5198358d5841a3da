# the partition's constraints with one port name misspelt, which ci_checks must refuse
source sdc/sar_channel.func.sdc
set_load 10 [get_ports lnk_tx_data*]
