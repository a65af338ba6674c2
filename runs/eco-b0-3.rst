.. ===========================================================================
.. eco-b0-3.rst  B0 patch on the new slice outline, scan path kept
.. ===========================================================================

=====================================================
Run eco-b0-3: B0 patch on the slice of run route-4
=====================================================

1. Failure
==========

The scripted B0 change was run on the routed slice of run route-4. It
added 82 cells and removed 30, as before, but the sign-off of stepping B0
failed its frozen check on one register that the change must not touch::

   FAIL  frozen       5 of 6 items passed, 146 s
           fail logic: 1 changes: u_fill_buf.g_entry[3].stored_data[124] (its cell or an input differs)

2. Cause
========

The patch holds each of the 36 field bits of the unpacker's subblock
register at zero under code 7 with an OR gate at the register's output, and
moves every load of that output to the gate, except the scan input of the
next register in the chain. On the new layout the chain runs from
``u_decoder.u_unpacker.subblock[38]`` to ``u_fill_buf.g_entry[3].stored_data[124]``
through the hold buffer ``hold3985``, which the patch took for a functional
load. The scan path of that register was then gated by the code 7 decode::

   A0  BUFx4_ASAP7_75t_R hold3985 (.A(\u_decoder._0554_ ), ...
   B0  BUFx4_ASAP7_75t_R hold3985 (.A(b0_eco_net_40), ...

In mode ``shift`` the next register would take the OR of the bit and the
decode, so a chain could shift a wrong value. The earlier layouts had no
hold buffer on such a scan path, so the fault was not seen there.

3. Fix
======

A load stays on the ungated output when it is a scan input, or a buffer
whose loads lead only to scan inputs. After the fix ``hold3985`` is driven
by the register again, and the patch is otherwise unchanged.

=================================  ===============  ===============
Figure                             Before the fix   After the fix
=================================  ===============  ===============
Cells added, removed, moved        82, 30, 0        82, 30, 0
Nets touched                       184              184
Frozen registers changed           1                0 (run signoff-b0-3)
=================================  ===============  ===============
