Lane count and first synthesis
------------------------------

The first synthesis of the whole design at the slow corner gave 66,379 cells
at three lanes (12,588 registers) and 60,786 at two. A hierarchical synthesis
showed where the cells go:

=====================  ======  ========
Unit                   Cells   Planned
=====================  ======  ========
ctd_engine (own)       13,102  5,000
ctd_peak_picker        11,362  3,500
ctd_canceller          5,985   1,200
ctd_buffer_writer      5,837   600
ctd_regs               5,180   5,000
ctd_replica_osc        4,350   2,500
three ctd_cmul         7,381   12,000
ctd_id_decoder         2,363   1,500
=====================  ======  ========

The picker scores three lags a cycle in exact floating point and carries each
lag's complex value down its pipeline, and the canceller's shift, round and
saturate stages are wide. Two area passes kept every result bit for bit (unit
benches, a cycle-by-cycle comparison of the engine, and a proof of the
decoder): the taper multipliers are shared between lanes, the oscillator's
upper tracks reuse track 0's low bits, and the guard compares are narrower.

========================  ===========  =========
Synthesis                 Three lanes  Two lanes
========================  ===========  =========
before the area passes    66,379       60,786
after (69dd9e6, 2b6e814)  63,665       57,418
========================  ===========  =========

Both counts are far over the planned 38,000. The plan sets the lane count to
the value nearer that figure, so the design has two lanes (5854a27). The
bench's longest search and re-search then takes 56,538 cycles against 39,146
at three lanes, inside the 64,000 cycles between blocks. The sign-off goal of
41,000 cycles is the three-lane figure and stands open.

Still open: the cell count is 51% over the plan. The picker and the canceller
cannot reach their planned sizes without a change of architecture (for
example a threshold compare in the squared-magnitude domain before scoring).
