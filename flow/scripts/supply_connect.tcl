# Supply pins of the cells that this step added

# Repair and timing-driven placement insert buffers on no supply net. The global connection
# rules of pdn.tcl are kept in the database, so a bare global_connect applies them.
global_connect
