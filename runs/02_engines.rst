Engine count at trial synthesis
===============================

The full RTL was synthesized at the slow corner for two, three and four
engines (`make synth ENGINES=N SYNTH_DIR=build/synth_eN`), with registers
kept by name and the tech LEF for wire estimates. Counts are from each run's
`counts.txt`, at commit 58cf21d of the RTL.

=======  =========  ====================  ======  =====  =====================
ENGINES  instances  without buffers/ties  flops   SRAMs  synthesis estimate
=======  =========  ====================  ======  =====  =====================
2        61,385     60,009                5,949   6      met, 0.06 ns to spare
3        90,540     88,423                8,247   9      met, 0.03 ns to spare
4        118,620    115,648               10,545  12     missed by 0.61 ns
=======  =========  ====================  ======  =====  =====================

An engine maps to about 28,600 instances (21,800 logic cells, 2,293 flops,
two clock gates and three SRAMs), and the common units to about 5,300. The
estimate of 30,000 an engine holds.

Three engines come nearest the planned 100,000 instances: 90,540 after
synthesis and 100,182 once placed, with scan flops, port buffers and repair
buffers. `ENGINES` is therefore 3, the block has nine SRAMs, and the
throughput target becomes one estimate every 160 / 3 = 53.3 cycles. The
floorplan puts engines 0 and 1 in the north quadrants and engine 2 in the
south-west.

Two engines would also leave the floorplan short of width: at 60%
utilization the core is about 1,610 um wide, less than two bank pairs of
853 um side by side.
