# Line partition, FUNC_212, naming a port that the partition lacks

source constraints/ec_line/FUNC_212.sdc

# Load a port that does not exist
set_load 4 [get_ports line_rx_spare]
