.. ============================================================================
.. revision_field.rst   Revision field of release 1.1 through global placement
.. ============================================================================

=============================
Revision field, release 1.1
=============================

1 Run
=====

``make global_place NUM_CORES=4`` ran at 3ab3dc4 from an empty build folder,
through synthesis, floorplan, power grid and global placement. The RTL adds
the eight ``ccu_revision_bit`` wrappers of ``ID[7:0]`` (specification,
section 4.5), and the floorplan fixes their tie cells before the tie repair.

2 Synthesis
===========

Without the keep attribute, Yosys removed the unused cell of every pair
(``opt_clean`` finds no load), so only 8 of the 16 cells would reach the
netlist. With it, all 16 are in the synthesized netlist, and the cell that
each bit uses drives a gate of the read multiplexer, for example:

.. code-block:: text

   TIELOx1_ASAP7_75t_L \u_apb.g_revision[0].u_bit.u_low  (
     .L(\u_apb.g_revision[0].u_bit.level )
   OR2x2_ASAP7_75t_R _65459_ (
     .A(apb_paddr[3]),
     .B(\u_apb.g_revision[0].u_bit.level ),

The change moved ABC's mapping across the whole design. The netlist has
40,315 cells against 40,762 for the frozen RTL, with 8,150 registers in both.
A synthesis of the commit before the field gave the 1.0 netlist byte for
byte, so the difference comes from the RTL change and not from the tools.

3 Floorplan and placement
=========================

The first floorplan attempt stopped at ``place_inst``, which names a fixed
cell FIRM and refused FIXED. With that corrected, the tie repair inserted the
same number of cells as in 1.0, which shows that it skipped the dont_touch
TIEHI cells of the pairs.

.. code-block:: text

   floorplan: 8 revision tie pairs fixed beside the apb_prdata pins
   [INFO RSZ-0042] Inserted 92 tie TIEHIx1_ASAP7_75t_L instances.

The floorplan check on the placed database gave
``PASS  revision_cells  (ID[7:0] = 0x00 from 8 tie pairs)``. Every pair abuts
at x = 7.18 um in the row of its ``apb_prdata`` pin, and the path from the
TIELO of each bit ends on the D pin of its ``apb_prdata`` register after one
to five gates. The registers lie 1.0 to 9.5 um from their pairs. The first
gate of bits 0 to 4 combines the bit with ``apb_paddr`` and was placed about
30 um north, towards the address pins. The check failed, as it must, on the
1.0 database and on copies of this one with a cell moved by one site, a
dont_touch cleared, a load cut off and two bits swapped.

The figures of the flow at global placement, before any repair, are listed
below. The worst paths are the lock filter registers in both runs.

=======================  ============  ============
Figure                   1.0           1.1
=======================  ============  ============
setup WNS at SS (ps)     -192.9        -281.9
setup TNS at SS (ps)     -1,673        -2,783
hold WNS at FF (ps)      -12.0         -12.3
lock-up latches          51            23
SLVT share               8.9%          8.6%
=======================  ============  ============

4 Logic checks
==============

Sign-off's ``equiv``, ``rtl``, ``structure`` and ``crossings`` were run on the
global placement through a configuration that points the database there.
Crossings passed. Equivalence with the synthesized netlist proved all 69
outputs and 8,144 of 8,151 registers, the ``apb_prdata`` registers among them,
and failed on 7: the four ``first_prefix`` registers named in
netlist_rtl_match and ``capture[512]``, ``slice_data[0]`` and
``slice_nonzero[0]`` of the unload unit. The comparison with the RTL failed on
the same 7. Structure failed on the net named ``scan_out[0]``. The same run on
the 1.0 global placement failed in the same way, on the same four
``first_prefix`` registers, on ``capture[1]``, ``slice_data[1]`` and
``slice_nonzero[0]``, and on the same net. The four registers and the net have the cause
recorded in netlist_rtl_match, which the finish stage removes. The three
unload registers were not traced further. The logic group with the sign-off
configuration cannot run before there is an ECO database, and it failed for
that reason on all but size.

5 Not run
=========

The stages from placement on were not run, so the repair of the worse
lock-filter paths at placement, the tree and routing with the fixed pairs,
and gatesim on the new netlist are not shown.
