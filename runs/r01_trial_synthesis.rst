Trial synthesis and the lane count
==================================

Synthesis of the whole block at the mission clock (740.7 ps, slow corner, 5% late derate,
registers kept by name) was run four times while the units were written. The counts are the
synthesis report's own (cells, registers, and area of cells and macros together); the timing
column is its estimate of the layout, before placement.

=====  ======  =====  ========  =========  ===========  ====================================
Run    Commit  LANES  Cells     Registers  Area (um2)   Estimate at 740.7 ps
=====  ======  =====  ========  =========  ===========  ====================================
s1     f8fcbac 4      186,246   33,963     93,586       missed by 983 ps
s2     9c72311 4      147,840   30,165     88,989       missed by 162 ps
s3     85287ee 2      121,011   24,650     73,340       missed by 135 ps
s4     492ffdd 2      106,300   24,818     71,920       met, 1 ps to spare
=====  ======  =====  ========  =========  ===========  ====================================

Runs s1 to s3 were made with the bucket table's files still uncommitted in the working tree,
so their commits name the rest of the design only.

Cause
-----

The plan budgets about 80,000 cells. The first run was 2.3 times that. Unit by unit (each
synthesized alone with the same settings), the match lane was 23,900 cells against a budget of
7,000, the bucket table 53,900 against 12,000 (32 banks of about 1,180 cells, and 11,000 in the
hit reordering), and the sampler 13,100 against 4,000. The gear hash came out at 24,300, as
planned. Every register with an enable cost three cells, because the only flip-flop with a scan
twin (DFFHQN) has neither an enable pin nor a true output.

Fix
---

The lane was cut to about 12,400 cells (a four-entry sample queue, the line buffer shared by
the candidates of the sample under work, one byte aligner for all candidates), run s2. The
sizing parameter was then set from the counts: at four lanes the block was 147,840 cells and at
two lanes 121,011, so ``LANES = 2`` is the value nearest 80,000 that the rules allow (run s3).
Inferred clock gates on groups of 16 or more enabled registers replaced the enable
multiplexers, run s4: 1,157 gates, and 14,700 cells fewer.

The block is still about a third over the planned size at two lanes. The bucket table (about
37,000 cells with clock gates) is being reduced next. No function was cut and nothing was
padded.
