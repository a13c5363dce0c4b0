# The layout tool's repair buffers every wire over a hardened block against switching neighbours,
# which no limit asks for. Over the partitions that took 36,000 buffers in one route and overfilled
# the rows, so the top turns those cures off.
set_signoff_parts -noise_cures 0
