# metal-only change on a routed database
# lowest layer range of a changed net's new wire; a net whose old wire ran higher keeps its own
set eco_layers Metal2-Metal3
# the fanout limit of the kit's Liberty, which sign-off applies to every net, ties included
set max_fanout 8
