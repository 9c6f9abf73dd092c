Channel partition, synthesis at FIFO depth 2
============================================

After the first synthesis (``channel_synth_01.rst``) counted 32,548 cells
against the plan's 22,000, ``ALIGN_FIFO_DEPTH`` went from 4 to 2, the depth
nearest the estimate. The same RTL change renamed the burst marks to
``dfi_wrdata_sent`` and ``dfi_wrdata_slot``. This synthesis, with the settings
of the first, fixes the outline that the later runs use.

Figures
-------

=========================================  ==============  ==============
Figure                                     FIFO depth 4    FIFO depth 2
=========================================  ==============  ==============
Standard cells                             32,548          30,779
Flops                                      6,842           6,325
Standard-cell area                         4,414 um²       4,136 um²
SLVT share of cells                        11.3%           11.2%
Setup slack before placement, SS           +179 ps         +191 ps
=========================================  ==============  ==============

Outline
-------

The two placements of the depth-4 netlist grew the cell area by 11.5% and
10.7% (4,922 and 4,888 um² from 4,414 um²). Their mean, 1.11, takes the place
of the plan's factor of 1.10.

==================================================  ===========================
Step                                                Value
==================================================  ===========================
placed cells, 1.11 x 4,136 um²                      4,591 um²
plus retry RAMs                                     5,527 um²
core at 46%                                         5,527 / 0.46 = 12,016 um²
2:1 die, 1.08 um core margin, whole sites and rows  die 79.164 x 158.22 um
core                                                77.004 x 156.06 = 12,017 um²
==================================================  ===========================

The die is 1,466 sites wide and 586 rows tall (ratio 1.999). The old outline
would have put the placed partition at about 44%.

In the shorter outline the four DQ lanes of a RAM get 9.0 um of edge each, so
the two RAMs of a byte stand 8.0 um apart instead of 9 um: the pins beside
each byte's DBI and EDC lanes need 6 um of edge to stay two M4 tracks apart.
