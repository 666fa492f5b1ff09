# Supply connection after global placement

# Connect the supplies of the port buffers and of the cells that timing-driven placement
# added, which ORFS would otherwise join only at the final report.
global_connect
