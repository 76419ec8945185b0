# Released nets of the answer time limit's difference
#
# q: the net at the register's Q; d: the net now at its D pin; d_pin: the
# register's D pin moves onto this output. The count is bits 6 to 3 of the
# response word.
state[0]      q      u_control.u_config_bus.state[0]$_DFFE_PP0P_
state[1]      q      u_control.u_config_bus.state[1]$_DFFE_PP0P_
state[2]      q      u_control.u_config_bus.state[2]$_DFFE_PP0P_
state_next_1  d      u_control.u_config_bus.state[1]$_DFFE_PP0P_
state_next_2  d      u_control.u_config_bus.state[2]$_DFFE_PP0P_
kind_next_0   d      u_control.u_config_bus.response_kind[0]$_DFFE_PP0P_
kind_next_1   d      u_control.u_config_bus.response_kind[1]$_DFFE_PP0P_
data_next_0   d      u_control.u_config_bus.response_data[0]$_DFFE_PP0P_
data_next_2   d      u_control.u_config_bus.response_data[2]$_DFFE_PP0P_
state_d_1     d_pin  u_control.u_config_bus.state[1]$_DFFE_PP0P_
state_d_2     d_pin  u_control.u_config_bus.state[2]$_DFFE_PP0P_
kind_d_0      d_pin  u_control.u_config_bus.response_kind[0]$_DFFE_PP0P_
kind_d_1      d_pin  u_control.u_config_bus.response_kind[1]$_DFFE_PP0P_
data_d_0      d_pin  u_control.u_config_bus.response_data[0]$_DFFE_PP0P_
data_d_2      d_pin  u_control.u_config_bus.response_data[2]$_DFFE_PP0P_
count[0]      q      u_control.u_config_bus.response_data[3]$_DFFE_PP0P_
count[1]      q      u_control.u_config_bus.response_data[4]$_DFFE_PP0P_
count[2]      q      u_control.u_config_bus.response_data[5]$_DFFE_PP0P_
count[3]      q      u_control.u_config_bus.response_data[6]$_DFFE_PP0P_
count_next[0] d      u_control.u_config_bus.response_data[3]$_DFFE_PP0P_
count_next[1] d      u_control.u_config_bus.response_data[4]$_DFFE_PP0P_
count_next[2] d      u_control.u_config_bus.response_data[5]$_DFFE_PP0P_
count_next[3] d      u_control.u_config_bus.response_data[6]$_DFFE_PP0P_
count_d[0]    d_pin  u_control.u_config_bus.response_data[3]$_DFFE_PP0P_
count_d[1]    d_pin  u_control.u_config_bus.response_data[4]$_DFFE_PP0P_
count_d[2]    d_pin  u_control.u_config_bus.response_data[5]$_DFFE_PP0P_
count_d[3]    d_pin  u_control.u_config_bus.response_data[6]$_DFFE_PP0P_
