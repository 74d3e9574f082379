# a false path from a port that the tile does not have
set_false_path -from [get_ports no_such_port]
