==============================================================
spares-plan-1: the figures behind the spare-cell plan
==============================================================

The specification's section on spare cells sets the mix, the threshold and
the 25 um distance. This record gives the figures it rests on and how each
was read. Nothing here changes a layout.

ECO 1's cells
=============

The netlists of the ECO 1 build are gone, so the patch was made again at
release 1.2's commit (53d45a2) on release 1.1's routed top, with ``make
eco1-patch`` (release 1.1's ``final.v``, ``final.def`` and lane views, whose
input hashes match the release's). It gave the record's figures exactly: 84
changed registers, 5 substituted nets, 23 cells added and 6 removed, the same
names and the same five substitutions as ``eco1-patch-1``.

.. list-table:: Cells added by ECO 1's netlist patch, all RVT
   :header-rows: 1

   * - kind
     - cells
   * - inverters
     - 6 ``INVx1``
   * - 2-input gates
     - 2 ``NOR2x1``, 1 ``NAND2x1``, 1 ``AND2x2``
   * - AO and OA gates
     - 1 ``OA22x2``
   * - 3- to 5-input gates
     - 5 ``OR4x1``, 3 ``OR3x1``, 2 ``OR5x1``, 1 ``AND4x1``, 1 ``AND5x1``
   * - flops, XOR, buffers
     - none

The ECO's layout then resized or remapped some of them and added 14 repair
buffers (``eco1-layout-1``). The types it finally held are not recorded, and
that build is gone too.

Wire and gate delays
====================

From the kit's LVT Liberty at SS, at 20 ps of input slew, the slope of delay
against load between 1.44 and 11.52 fF, and the delay at 2.88 fF, for the
worst arc of each cell:

.. list-table::
   :header-rows: 1

   * - cell
     - ps per fF
     - delay at 2.88 fF (ps)
   * - ``NAND2x1``
     - 5.15
     - 27.9
   * - ``NOR2x1``
     - 4.92
     - 24.7
   * - ``AOI21x1``, ``OAI21x1``
     - 5.16, 4.89
     - 26.3, 26.4
   * - ``AO22x1``
     - 5.33
     - 42.5
   * - ``XOR2x1``
     - 5.00
     - 34.8
   * - ``OR4x1``, ``AND4x1``
     - 5.18, 5.63
     - 55.6, 47.3
   * - ``INVx2``, ``BUFx4f``
     - 2.56, 1.30
     - 15.8, 24.5
   * - ``DFFHQNx1`` (clock to output)
     - 6.14
     - 71.4

The platform's signal wire estimate is 0.173 fF/um, so an x1 gate pays
about 0.9 ps for each micrometre that it drives. At TT an LVT spare leaks
0.8 to 2.7 nW (``BUFx4f`` the most), and an RVT one a tenth of that.

Setup slack of the register inputs
==================================

Every register data input of release 2.0's layouts (``release-5``), timed in
the static timer at SS with the hand-off constraints (func) and the slow
SPEF of each level:

.. list-table::
   :header-rows: 1

   * - level
     - inputs
     - worst
     - under 60 ps
     - under 80 ps
     - under 100 ps
   * - ``rce_lane``
     - 7,553
     - +29.5 ps
     - 2.4%
     - 4.5%
     - 6.4%
   * - ``osorno_rce``
     - 5,057
     - +139.8 ps
     - 0
     - 0
     - 0

The top's worst paths (+36.0 ps) end at the register files and the lanes'
pins, not at its registers. A fix with one ``NAND2x1`` at 25 um needs about
78 ps (45 ps of wire, 28 ps of gate, 5 ps in hand), which 95.5% of the
lane's register inputs and all of the top's have.

Cluster counts
==============

The insertion stage was tried on release 2.0's global placement of each
level (``3_3_place_gp.odb``, a scratch session that wrote nothing). Every row
point within the pitch of a cluster site:

.. list-table::
   :header-rows: 1

   * - pitch
     - lane clusters
     - top clusters
   * - 15 um
     - 38
     - 135
   * - 17 um
     - 31
     - 102
   * - 20 um
     - 19
     - 83
   * - 22 um
     - 19
     - 73
   * - 25 um
     - 15
     - 65

The lane is one open block and the lattice covers it with few sites. The
top's thin strips take a site every 40 um or so along their length, so its
count falls slowly with the pitch. At 20 um, 19 lane clusters of 28 spares
(532 cells) and 83 top clusters of 7 (581 cells) each come to about 2% of
the level's placed cells. The layouts with spares came to the same counts.

Not done
========

The distance bound is derived for a fix that adds one gate. A fix of several
gates in a row on a tight path was not analysed. The slack table counts
register inputs only, not the register files' and lanes' pins.
