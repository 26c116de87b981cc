# fanout limit
# The repairs at global route are held to Liberty's fanout limit of 8 on every net they buffer.
set_max_fanout 8 [current_design]
