Release 1.4
===========

Release 1.4 is a new base at both levels that recovers power with clock
gates on the sixteen SRAM clock pins and on idle registers, with a designed
core reset tree and closer spare cells, and the function, pins and outline
of release 1.3. The specification's section Release 1.4 gives the plan,
the estimates and the goals. This record is written as the release is built,
and says what has not been run yet.

Power of release 1.3
--------------------

Sign-off's power check of release 1.3 (run release-1.3, the release's own sign-off step) gives 157.3 mW on the workload at the
typical corner. Its groups and instance table break that down as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Part
     - Power (mW)
     - Source
   * - SRAM clock pins, 16 pins of the eight macros
     - 35.6
     - the macro's Liberty, 13.8 pJ an edge at each pin whatever ``csb`` is
   * - SRAMs' own power, 6 mW a macro
     - 48.0
     - the specification's figure for the macro
   * - Lanes, 10.68 mW each
     - 42.7
     - the lane's own power check
   * - Clock tree of the top
     - 8.2
     - clock group
   * - Registers of the top
     - 9.4
     - sequential group, 0.55 mW of it in the spare flops
   * - Combinational cells of the top
     - 13.4
     - combinational group, 11.3 mW of it in 9,457 repair buffers
   * - Total
     - 157.3
     -

The repair buffers drive the top's long nets: the pass-through stations'
words, the bank capture flops' words to the lanes, the line loader's words to
the banks, the geometry unit's broadcast, the lanes' outputs to the
accumulators and ``scan_en``. 9.6 mW of their figure is the switching of
those wires, which clock gating does not change. The SRAM clock pins'
figure is the macros' internal power, 4.42 mW a macro, or 2.21 mW a pin.

