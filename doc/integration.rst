Integration notes
=================

``bpa_top`` is delivered as a hard block on met1 to met5 with its supplies
(``VDD``, ``VSS``) on met4 and met5 straps and feed pins at the met5 straps'
west and east ends. The chip grid must join those pins; the IR-drop budget of
the block assumes it is fed at its edges.

Views
-----

``make LEVEL=bpa_top views`` writes, under ``build/bpa_top/views``, the GDS
(with the lanes' and the SRAMs' layouts merged), the abstract LEF, a Liberty
view and SPEF for each of the slow, typical and fast corners, each view
written in a session with only its own corner loaded, and the final netlist.
The lane's own views are under ``build/bpa_lane/views``. The constraints
of each mode are ``constraints/bpa_top_func.sdc`` and
``constraints/bpa_top_shift.sdc``.

Pins and timing
---------------

The range line enters on the north edge, the image drain, APB, clocks, resets
and test pins are on the south edge, and the pass-through bus runs from the
west edge to the east edge. Port budgets are those of the specification,
counted from the mean clock arrival at the block's registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output budget
   * - ``rl_*``
     - 5.0 ns
   * - ``img_*``
     - 6.8 ns
   * - ``pt_*``
     - 5.6 ns
   * - ``apb_p*``, ``apb_irq``
     - 16 ns on ``apb_clk``

The block's clock insertion at the slow corner is 3.52 to 3.99 ns from
``core_clk`` to its registers and macro clock pins, 3.86 ns on average, and
1.30 to 1.47 ns at the fast corner (flat timing of run top-8). The chip's tree
should drive ``core_clk`` that much earlier than the neighbouring blocks'
registers that exchange the range line, drain and pass-through data with it.

Test
----

Scan has eleven chains (see the interface). ``scan_en`` and ``test_mode`` are
high through shift, at 20 MHz. ``test_mode`` bypasses both reset
synchronizers, so the resets must be held inactive by the tester while
shifting.

Estimates
---------

The SRAM macro has only a typical Liberty view, so every timing figure at its
pins carries a 10% derate and is an estimate, as is the block's power, which
takes 6 mW for each SRAM.
