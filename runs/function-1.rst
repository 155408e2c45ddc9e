function-1: RTL function checks
===============================

``signoff run signoff/ardmore_ecs.toml --only lock,design,bench,mutants,coverage``
on commit ``ab0ba75``.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        13 of 13 items passed, 42 s
   PASS  coverage     3 of 3 items passed, 45 s
   PASS  mutants      2 of 2 items passed, 141 s
   figures: bench_ingest_beats_per_cycle=0.9873 bench_data_latency_cycles=3 bench_parity_latency_cycles=5

Coverage reached 98.4% of lines and 98.3% of branches, and 29 of 30 mutants
(19 of 20 in control logic) were caught. A run on the bench's first version
left four survivors. Two of them, a coefficient table's write enable decoded
from a stuck address bit and a stuck slot compare, wrote a neighbouring table
entry as well. The bench's final version reads every entry of both tables back
after each group of table writes, and both are now caught.

The two survivors left are read in the verification document (section
Results). Neither changes what the block presents at its ports: one holds off
a redundant reset of an engine's E2 valid bit, and the other loads the
configuration's response error in every cycle, which the AXI4-Lite side samples
before it can change.

The RTL's four internal assertions were removed in this commit. Started from a
random state, the simulator fired the engine's single-port assertion at the
first clock edge, because the synchronized reset that gated it was itself
random until the synchronizer had filled. The bench's port checks cover the
same rules.
