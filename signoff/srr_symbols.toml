include = "signoff/srr.toml"

# power over the symbols alone, from the workload run's first grid beat to its end.
# the bench counts that beat at clk_core edge 32,914 (grid_first_cycle of symbol 0), and its clock
# runs at 0.904 ns, since the half period is rounded to the 1 ps time precision, so the edge falls
# at 32,913.5 x 0.904 ns. the reset and the 413-word twiddle table load over APB come before it.
# the number moves with any change to the bench, its vectors or the APB timing, and is derived again then
[power]
from_ns = 29753.804
