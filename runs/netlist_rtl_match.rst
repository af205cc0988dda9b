.. ============================================================================
.. netlist_rtl_match.rst   Netlist against RTL in sign-off's logic group
.. ============================================================================

================================
Netlist against RTL
================================

1 Failure
=========

The first run of sign-off's logic group on the tree database passed size and
equivalence with the synthesized netlist, and failed the comparison with the
RTL on 331 of 8,215 registers.

.. code-block:: text

   fail registers: 331 of 8215 registers' next states differ from the RTL:
        u_regs.ack, u_regs.ack_error, u_regs.ack_rdata[0], u_regs.ack_rdata[10],
        u_regs.ack_rdata[11] and 326 more

The list of points that were not proved showed two causes. The register
file's state register ``u_regs.phase`` had three bits in the RTL and six in
the netlist (``phase[3]`` to ``phase[5]`` had no partner), because Yosys had
extracted it as a state machine and recoded it. The arrays ``dep``,
``timeout_word`` and ``reach``, written as unpacked arrays of words, had been
turned into memories and then into registers named as one wide word
(``dep[0][0]`` to ``dep[0][255]``), so element 1 onwards had no partner.
Every register that reads those, the acknowledge path among them, then
differed.

2 Fix
=====

Synthesis runs with ``-nofsm``, so every state register keeps the RTL's
encoding, and the three arrays are declared packed (``logic [15:0][15:0]
dep``), so they are plain registers from the start. The bench passed
unchanged on the new RTL.

3 Result
========

The logic group was run again on the netlist of the new synthesis, first at
the floorplan and then on the global-route database of the frozen netlist.
Synthesis grew from 39,897 to 40,762 cells (the state machine's next-state
logic is no longer minimized as one-hot).

======================  ==================  ==================  ======================
Check                   Tree database,      New synthesis,      Frozen netlist,
                        first run           floorplan           global route
======================  ==================  ==================  ======================
rtl                     331 differ          pass                4 differ
equiv                   pass                pass                4 differ
structure               latches, paddr      (no scan yet)       1 net with two drivers
crossings               3 misses            not run             pass
======================  ==================  ==================  ======================

The four registers left at global route (``u_dump.u_compress.first_prefix``
bits 11, 35, 59 and 83) and the net with two drivers have one cause, which is
not in the logic. Scan stitching leaves the tie-low net that those four flops
share with the first chain's output under the name ``scan_out[0]``, and the
netlist writer then joins it to the port. The finish stage renames every net
that carries a port's name without being its net, so the final database is
free of it. The run on the final database is recorded in signoff.
