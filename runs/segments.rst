SEGMENTS from the first synthesis
=================================

The tile was synthesised by the project's flow (``make tile-synth``, ORFS
synthesis with inferred clock gates, RVT and LVT) once for each value of
``SEGMENTS`` from 192 to 288, from run-time copies of the package. The counts
are the top line of ``synth_stat.txt`` (all cells, clamps, clock gates and
wrapper cells included). RTL and flow as of commit ac3a4bd.

========= ======
SEGMENTS  cells
========= ======
192       18,793
208       19,630
224       20,340
240       21,057
256       21,860
272       22,681
288       23,387
========= ======

256 is nearest the planned 22,000 cells a tile and is kept.

The count moved while the RTL settled. The very first synthesis at 256 gave
30,450 cells because no clock gates were inferred. With the synthesis script
mapping enables to ICG cells it gave 25,199, and on that RTL 192 (22,164) was
nearest. Rewriting the crossbar select as a one-hot register (the 3-bit
source drove about 260 loads and was the worst path) then brought 256 to
21,860. The choice is to be checked again if the RTL grows.
