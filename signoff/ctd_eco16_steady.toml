include = ["signoff/ctd_eco16.toml"]

# Power over three whole blocks of 819.2 us from the first search start (1,671,264 ns) of the workload run.
# Release 1.6's testbench gives the resets their edge in the first 2 ns and every later event keeps its time.
[power]
from_ns = 1671264
to_ns = 4128864
