# speed grade 1200, after the base grade's settings

# threshold flavours
# Cells on paths with less slack than this at 0.8333 ns take LVT ahead of the first repair, which then
# takes SLVT where LVT does not close.
set low_vt_slack 150
# Each flavour's implant needs fill cells of its own.
set fill_flavours {R L SL}

# clock tree
# The tree's cells take SLVT once the tree is built and balanced. With 5% OCV each 100 ps of tree that a
# launch and its capture do not share costs 10 ps, most of all on the ports, which count from the
# mean arrival.
set clock_flavour SL
