include = ["signoff/ctd.toml"]

# Power over three whole blocks of 819.2 us from the first search start (1,671,264 ns) of the workload run.
# The start is the clk_core edge that raises the sequencer's busy output, and a fourth block would end after the run.
[power]
from_ns = 1671264
to_ns = 4128864
