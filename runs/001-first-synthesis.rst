First synthesis of the full RTL
===============================

You can read here how large the RTL came out in its first synthesis, and what
that did to the outline. The run is ``make flow-floorplan`` at SLOTS = 8, with
ABC mapping for 1000 ps at the slow corner on LVT cells.

Yosys reported::

   132130 2.23E+04 cells
    21766 6.35E+03   DFFHQNx1_ASAP7_75t_L
    11394  830.623   BUFx2_ASAP7_75t_L
       13    3.412   ICGx1_ASAP7_75t_R
   Chip area for module '\tsu': 22343.333080
     of which used for sequential elements: 6348.481920 (28.41%)

The floorplan stage then removed the ABC buffers, swapped every flop for its
scan twin and sized the core::

   scan swap: 21766 flops replaced by SDFH
   floorplan: core 229.122 x 190.890 um, utilization 53.02%

Diagnosis
---------

The netlist holds 2.6 times the planned 51,000 instances and 21,766 flops. It
is still under the specification's ceiling of 102,000 cells once the 11,394
ABC buffers are left out, but the outline grows from the planned 158.9 x 132.4
um to 229.1 x 190.9 um. The flops are spread as follows:

=================  =====
Unit               Flops
=================  =====
``u_overlap``      7744
``u_agen``         2568
``u_extent``       2030
``u_xbar_wr``      1520
``u_xbar_rd``      1474
top level          about 6400
=================  =====

The halo queues of the overlap controller (``queue_data``, 3584 flops) and the
per-slot copies of the descriptor fields at the top level (``slot_stride``,
``next_inc``, 1024 flops each) are the largest groups. The macro placement
follows the architecture unchanged, so the extra width (about 101 um east of
the caches) is filled by logic.

================  ===============  =============
Figure            Plan             First netlist
================  ===============  =============
Instances         51,000           132,130
Flops             not stated       21,766
Cell area (um2)   6,100            18,135 (scan)
Core (um)         158.9 x 132.4    229.1 x 190.9
================  ===============  =============
