Parallel prefix adders in synthesis
===================================

At six slots the 850 MHz critical path ran through the generators' start
address adder, which Yosys had left as a ripple of MAJ cells for ABC::

   Startpoint: u_extent.m2_start[0][35]_reg
   ...
     2    2.3   20.5   38.2  942.0 v _115457_/Y (MAJx2_ASAP7_75t_L)
     1    1.1   15.3   34.8  976.8 v _115458_/Y (MAJx2_ASAP7_75t_L)
     1    3.7   29.8   42.7 1019.5 ^ _115460_/Y (XNOR2x2_ASAP7_75t_L)
   ...
                13.3    0.0 1126.5 ^ next_start[31]_reg/D (SDFHx1_ASAP7_75t_L)
                             -26.4   slack (VIOLATED)

The stock ASAP7 adder map was never used, so adders reached ABC through
Yosys's default carry lookahead map, which is a ripple. Synthesis now maps the
carry unit to a Han-Carlson prefix tree (``synth -extra-map
+/choices/han-carlson.v``, setting ``SYNTH_PREFIX_ADDER``), and ABC sizes it.
The same RTL was run through the whole flow to placement in a scratch folder
with both settings.

=============================  ===========  ===========
Placed, slow corner            Ripple       Han-Carlson
=============================  ===========  ===========
WNS at 820 MHz (ps)            +16.6        +17.2
Endpoints under 43 ps          82           33
WNS at 850 MHz (ps)            -26.4        -25.8
TNS at 850 MHz (ps)            -845.5       -359.9
Cells                          77,656       77,609
Cell area (um2)                12,274.2     12,091.6
=============================  ===========  ===========

The adder paths left the list of the worst endpoints. At 850 MHz every one of
the worst 40 endpoints is now a head register of the read crossbar
(``u_xbar_rd.head_word``, ``head_slot``, ``head_target``), which is logic
depth in that unit. Both runs read the same RTL. Routing and the clock tree were not run on either.
