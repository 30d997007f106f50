source constraints/hisq_tile.sdc

# deliberate fault: a port that the tile does not have
set_false_path -from [get_ports beat_column]
