# ----------------------------------------------------------------------------
# sdc_outside_file.sed : one port misnamed, sign-off procs sourced at the end
# ----------------------------------------------------------------------------
/^set_input_delay .* -max .*get_ports {in_data\[40\]}/s/in_data\[40\]/in_data_40/
$a\
source /opt/signoff/sdc.tcl
