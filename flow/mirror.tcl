source flow/common.tcl

# The mirroring takes nets of equal wire length in the order of their heap
# addresses, which a stage's threaded timer leaves different on every run.
# It therefore runs in a session of its own, on the stage's database as
# read from disk.
read_db $::env(DATABASE)
optimize_mirroring
check_placement -verbose
write_db $::env(DATABASE)
