# Scan flops carry M2 pins and obstructions over most of their width, so
# packed registers, as at the spine inputs, leave the global routes too few
# M2 tracks. A site of room on each side spreads them.
set_placement_padding -masters [get_lib_cells */SDFH*] -left 1 -right 1
