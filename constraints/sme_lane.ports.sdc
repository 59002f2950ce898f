# Lane partition ports

source /opt/signoff/sdc.tcl

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Core side, registered on both sides of the boundary
set core_inputs [get_ports {txf_valid txf_data* txf_sof txf_eof rxf_ready lst_target[*] core_rst_n}]
set core_outputs [get_ports {txf_ready txs_* rxf_valid rxf_data* rxf_sof rxf_eof lst_ready lst_link_up lst_rate_24g lst_target_connected}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $core_budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $core_budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max $ring_budget [get_ports {ring_in* ring_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in* ring_rst_n}]
set_output_delay {*}$outside -max $ring_budget [get_ports ring_out*]
set_output_delay {*}$outside -min 0 [get_ports ring_out*]
