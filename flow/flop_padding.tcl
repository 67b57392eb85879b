# FLOP PADDING
# Scan flops in dense rows left little room for pin access on M2, where most of the
# router's first-pass violations sat. One site on each side keeps their pins apart.
set_placement_padding -masters SDFH* -left 1 -right 1
