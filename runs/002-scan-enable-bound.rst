Scan enable and test mode in the flow constraints
=================================================

The flow reads one SDC (mode ``flow``) in which ``scan_en`` and ``test_mode``
are free, so that shift paths get hold repair. In the first global placement
they were given an input delay of half the ``clk_core`` period like a data
port. The worst path after timing-driven placement was then the ``scan_en``
buffer chain that repair had built for its 21,766 scan enable pins::

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: next_start[204]_reg
    16   32.7  100.7   54.7  664.5 v scan_en (in)
    21   28.0   30.3   52.2  716.7 v load_slew7056/Y (BUFx16f_ASAP7_75t_L)
   ...
    20   25.9   26.9   53.5 2845.3 v load_slew6503/Y (BUFx16f_ASAP7_75t_L)
                            -1719.6   slack (VIOLATED)

A second fault showed on ``apb_pready``: ``test_mode`` reaches it through the
reset bypass and the reset gate, and as a ``clk_core`` input against a
``pclk`` output it fell under the 1150 ps crossing bound less the 2500 ps
output budget (-2258.9 ps).

Fix
---

Both pins change only between test patterns, and the test clocks run at
10 ns, so in the flow mode they now keep an input delay of 0 against
``clk_core`` (which keeps their endpoints constrained for ``check_setup``), a
``set_max_delay`` of 8000 ps and no hold check. The sign-off modes hold them
by case analysis as before. In shift and capture the bypassed resets reach the
ready and valid outputs through the reset gate alone, so those paths got a
false path with its reason.

===============================  ===========  ==========
Global placement, flow SDC       Before       After
===============================  ===========  ==========
Worst slack (ps)                 -2258.9      -290.4
Worst clk_core endpoint          scan enable  ``u_xbar_rd.ready[0]_reg/D``
===============================  ===========  ==========
