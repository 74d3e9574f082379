# The tool cures noise where it cannot see: every net into, over or along a hardened block gets
# sharper edges, since the block's own wires are hidden from it. At the top, where the partitions
# cover most of the core, that put 4,213 repeaters on nets that met every slew, load and fanout
# limit. Each partition buffers its ports at the pins, and the top crosses the partitions on M7
# alone, so the cures are left off here. No crosstalk analysis covers these nets.
set_signoff_parts -noise_cures 0
