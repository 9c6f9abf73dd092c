Channel partition, first synthesis
==================================

The first synthesis of the complete channel RTL, with the retry controller in,
run by ``make channel-synth``. It counts the cells against the plan and fixes
the partition outline.

Settings
--------

Yosys through OpenROAD-flow-scripts, read with ``read_slang``, flat, mapped at
the slow corner (``CORNER = WC``) with LVT, RVT and SLVT cells in that order of
preference (``ASAP7_USE_VT = LVT RVT SLVT``), no adder map
(``ADDER_MAP_FILE`` empty), ``SYNTH_ARGS = -noabc`` and ``DFFHQx4`` in
``DONT_USE_CELLS``, so that every flop maps to ``DFFHQNx1``, which has a scan
twin. The cell names keep the RTL hierarchy (``u_wr_side.u_retry_ctrl...``), so
the retry decision can be found in the netlist without keeping the hierarchy.

Yosys reports::

       32552 5.33E+03 cells
        6842    2E+03   DFFHQNx1_ASAP7_75t_L
          10    2.624   ICGx1_ASAP7_75t_R
    Chip area for module '\dgb_channel': 5331.565960
    Took 48 seconds: abc -script /opt/orfs/flow/scripts/abc_speed.script ...

Figures
-------

=========================================  ===============  ==================
Figure                                     Plan             Synthesis
=========================================  ===============  ==================
Standard cells                             22,000           32,548
Flops                                      about 8,800      6,842
Clock gates                                                 10
Standard-cell area                         4,770 um²        4,414 um²
Retry RAMs                                 4 (936 um²)      4 (936 um²)
SLVT share of cells                        at most 28%      11.3%
LVT share of cells                                          24.0%
Setup slack before placement, SS                            +179 ps
=========================================  ===============  ==================

The count is 48% over the 22,000-cell estimate and within the ceiling of
44,000 (and the 66,000 that the size check allows). A cell is smaller than
the plan assumed (0.136 um² against 0.217 um²), so the area is 7% under the
plan although there are more cells. The alignment FIFO at its planned depth
of 4 holds 1,024 of the flops.

Outline
-------

The outline follows from this area as the plan describes: standard cells
grow by about a tenth through placement, and the placed cells plus the RAMs
fill 46% of the core.

==================================================  ===========================
Step                                                Value
==================================================  ===========================
placed cells, 1.10 x 4,414 um²                      4,856 um²
plus retry RAMs                                     5,792 um²
core at 46%                                         5,792 / 0.46 = 12,591 um²
2:1 die, 1.08 um core margin, whole sites and rows  die 81.00 x 162.00 um
core                                                78.84 x 159.84 = 12,602 um²
utilization at synthesis                            (4,414 + 936) / 12,602 = 42.5%
==================================================  ===========================

The die is 1,500 sites wide and 600 rows tall, 1 um narrower and 2 um shorter
than the plan's 82 x 164 um. The first placement (``channel_place_01.rst``)
measured 46.5% in it. The FIFO depth then went to 2, and
``channel_synth_02.rst`` derives the outline again.

Not checked
-----------

Synthesis with ABC's own mapping of the generic logic (without ``-noabc``) and
with kept hierarchy were not compared, since the first placement met timing
with margin.
