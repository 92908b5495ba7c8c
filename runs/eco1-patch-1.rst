======================================================
eco1-patch-1: the netlist patch of ECO 1 and its proof
======================================================

``make eco1-patch`` synthesizes the patched RTL as release 1.1's top is
synthesized (``build/eco1/synth.v``) and runs ``scripts/eco_patch.py`` on it
and on the release's routed netlist. Registers, box pins and ports are the
cut points, and match by name. Every net of both netlists gets a signature
from the same random values at the cut points, through the cells' Liberty
functions. A register whose input signature changed is a changed register.
The script then looks for old nets that, given a new function, make every
changed register right (substitution), and copies only the new logic that
those nets need, reusing any old net of equal or complementary signature.
Old cells that then drive nothing are taken out.

84 registers of the engine changed: the slot registers of age 0 (``lane0``,
``clear0``, ``parked0``, ``regress0``, ``error0``, ``tag0``), ``pending``,
``clear_request``, ``age_valid[0]``, ``offset_valid[0]``, ``p_read_lane`` and
44 bits of the drop counters. All of them follow from five old nets, the
slot choice's pick and start terms, which the patch gives new drivers::

  net _11632_ (2 loads) takes eco1_net_23, 23 cells
  net _11618_ (2 loads) takes eco1_net_17, 0 cells
  net _11622_ (1 loads) takes eco1_net_19, 0 cells
  net _11626_ (1 loads) takes eco1_net_21, 0 cells
  net _11631_ (3 loads) takes eco1_net_16, 0 cells

.. list-table::
   :header-rows: 1

   * - figure
     - patch
   * - cells added
     - 23 (``eco1_1`` to ``eco1_23``, 1-input to 5-input gates)
   * - cells removed
     - 6 (``_30055_``, ``_30059_``, ``_30063_``, ``_30067_``, ``_30068_``,
       ``remap24086``)
   * - pins rewired
     - 8
   * - nets touched
     - 61

One register input is rewired (``clear0``'s D), the rest of the change
lies upstream of the registers, and no hold or delay cell was taken out.
The first patch, on the RTL patch
before the review's fix E1, had 22 cells added and 9 removed.

The same patch made on the release's synthesized netlist
(``build/eco1/synth_patched.v``, 23 added, 6 removed) is the netlist that
sign-off's equivalence compares the layout with. Against the patched RTL
synthesized afresh, sign-off's equivalence left 82 of 4,669 registers
undecided, all in the engine's multipliers, whose structure the new
synthesis had changed (``build/so_eco_part1``)::

  error registers: 82 of 4669 registers' next states are undecided:
    u_engine.g_mult[1].u_mult.high_part[13], ...

Against ``synth_patched.v`` it passed in 22 s. Sign-off's ``rtl`` check
still compares the layout with the patched RTL itself.

The script fails on a new netlist with one register renamed and on a
netlist with a combinational loop (``make eco-patch-bad``).
