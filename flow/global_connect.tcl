# Supply connection of added cells

# Connect the supply pins of the buffers that repair added
global_connect
