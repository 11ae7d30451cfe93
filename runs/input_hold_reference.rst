Input-port hold: the reference register of the port budgets
============================================================

The clean-checkout build of ``17aa2f2`` (``rebuild_third.rst``) failed hold at
sign-off on three input-port endpoints: -3.9 ps at FF and -2.6 ps at TT, in
every mode, worst ``fill_index[1]`` to ``u_fill.held_bucket[1]_reg/D``. The
flow's ECO stage had read every endpoint at +2.1 ps or better on its own
extraction. This record finds the cause of the difference on the final
database of that build (``69ea79393749``, equal to the second clean build's),
and gives the change that removes it.

How the budgets are referred
----------------------------

``constraints/interface.sdc`` sets every port delay against
``at_mean_arrival``, which names the register whose clock arrival is nearest
the mean arrival of the clock's registers, at every corner that is loaded. The
input delay then counts from that register's clock pin. Sign-off reads the
extraction first and the SDC after it, one corner a session.

The flow's ECO stage read the SDC first and its extraction after it, with both
corners loaded. The register was therefore picked on the timing without wires,
and its arrival after the extraction was read was no longer at the mean.

Sessions on the final database
------------------------------

Each session read the database, the libraries of the corners named, the
functional SDC and an extraction, and reported hold into
``u_fill.held_bucket[1]_reg/D``. "Flow SPEF" is the flow's
``6_final.spef``; "sign-off SPEF" is the sign-off run's ``FF.spef``.

.. list-table::
   :header-rows: 1

   * - Corners loaded
     - Order
     - Extraction
     - Reference register
     - Its FF arrival against the FF mean
     - Hold at FF
   * - slow, fast
     - SDC, then SPEF (ECO stage of ``17aa2f2``)
     - flow
     - ``bank[3].u_bank.u_mem_hi.bist_fail_reg``
     - +4.7 ps (246.9 against 242.2 ps)
     - +2.07 ps
   * - slow, fast
     - SPEF, then SDC
     - flow
     - ``bank[2].u_bank.stale_port[3]_reg``
     - -0.02 to -0.07 ps over the two corners
     - -3.07 ps
   * - slow, fast
     - SDC, SPEF, then ``port_budgets`` again
     - flow
     - ``bank[2].u_bank.stale_port[3]_reg``
     - as above
     - -3.07 ps
   * - fast
     - SDC, then SPEF
     - flow
     - ``bank[2].u_bank.fill_entry_q[40]_reg``
     - +0.6 ps
     - -3.03 ps
   * - fast
     - SDC, then SPEF
     - sign-off
     - ``bank[2].u_bank.fill_entry_q[40]_reg``
     - +0.6 ps
     - -3.03 ps
   * - fast
     - SPEF, then SDC (as sign-off)
     - flow
     - ``bank[1].u_bank.read_lo[54]_reg``
     - 0.0 ps
     - -3.94 ps

The sign-off report itself gives -3.9 ps, with ``bank[1].u_bank.read_lo[54]_reg``
as the reference. A one-corner session at FF that reads the extraction first,
as sign-off does, gives -3.94 ps too, with the platform's libraries and with
sign-off's own copies of the sequential libraries alike. The rest of the
two-corner figure (-3.07 ps) lies in the reference register: sign-off's pick
and the two-corner pick both stand within 0.07 ps of the mean by their mean
latency, but a hold check launches on the early latency, which is 225.7 ps
for ``read_lo[54]`` and 226.5 ps for ``stale_port[3]``. That 0.8 ps stays
with the two-corner sessions of the flow; the flow's hold margins (7 ps at
global route, 2 ps in the ECO stage) cover it.

The cause is the order: with the SDC read before the wires, the flow's
reference register stood 4.7 ps late at FF, and every input-port hold check
read 4.7 ps better than sign-off's. Loading both corners adds almost nothing
here (0.07 ps), but it can: the register nearest the mean at both corners at
once need not be the nearest at either.

The change (``bef8e14``)
------------------------

- ``constraints/interface.sdc`` sets the port delays inside ``port_budgets``,
  which it calls once.
- The ECO stage and the view sessions read the extraction before the SDC, as
  sign-off does.
- The stages that estimate wires after reading the SDC (repair after the tree,
  shift hold, both rounds of global route) call ``port_budgets`` again once
  the wires are estimated.
- With more than one corner loaded, each budget is moved by the reference
  register's offset from the mean at each corner, the stricter way: an
  input's latest budget shrinks by the earliest offset and its earliest budget
  by the latest one, and an output's latest and earliest budgets grow by the
  latest and the earliest offset. With one corner loaded, as in sign-off, both
  offsets are 0 and the budgets are as written; a one-corner session on the
  final database read offsets of 0.0 for all three clocks.

The sign-off slack check, run alone on the same final database with the
changed SDC, gave the figures of the full run before the change (setup
+6.048 ps, hold -3.937 ps), and the constraints as it read them give every
budget as written (for example ``-min 0`` and ``-max 0.455`` ns on
``desc_in_data[0]``, against ``bank[1].u_bank.read_lo[54]_reg/CLK``). The
change therefore leaves sign-off's constraints as they were, and only moves the
flow's reading to sign-off's.

The slack of the clean build made with this change is in its own record.
