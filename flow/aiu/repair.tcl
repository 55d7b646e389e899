# aiu repair cells
# The flow keeps every scan flop at the drive that synthesis chose, and at the top the request loop's
# registers each drive logic for four arbiters or four ports from an x1 flop. Repair at the top may
# resize them among the SDFH cells, which keep the same pins and function.
unset_dont_use [get_lib_cells */SDFH*]
