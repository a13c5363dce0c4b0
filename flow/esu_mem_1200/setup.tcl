# speed grade 1200, after the base grade's settings

# threshold flavours
# Cells on paths with less slack than this at 0.8333 ns take LVT ahead of the first repair, which then
# takes SLVT where LVT does not close.
set low_vt_slack 150
# Each flavour's implant needs fill cells of its own.
set fill_flavours {R L SL}
