# Bad input: an exception on a port the partition does not have
set_false_path -from [get_ports no_such_port]
