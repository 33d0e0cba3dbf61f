Closure of the top
==================

The trials below start from the layouts of the records "Sign-off of the lane"
and "Sign-off of the top with 40 um straps", which stay the signed-off state of
both levels: none of the trials reached a top layout that passes sign-off's
slack check, so none replaced it. Each trial layout was built by ``make
gds-top`` (8 threads) and judged with ``signoff run signoff/acq_top.toml
--only routing,antenna,slack,electrical``, each run with its own ``--out``.
The trial scripts are commit d593de1, which is not on main.

.. image:: acq_top_cells.png
   :width: 360

The signed-off top with the wires and the supply grid hidden (``make
placement-pictures``): the four lanes, the capture and accumulation SRAMs in
the spine and the cell rows. The lane's picture is ``acq_lane_cells.png``.

Supply grid
-----------

The drop of the signed-off top is 1.78% on VDD and 1.59% on VSS at peak,
against the top's share of 1.2%. Grid changes were judged with the drop
analysis that sign-off runs (the same solver, layer resistances, instance
powers of the signed-off run and feed points), on a copy of the layout with
the grid changed by script. The script reproduced the sign-off figures
exactly on the signed-off layout, and a variant took a minute. The strap
currents that the solver wrote showed three causes.

- The south taps fed almost nothing into their straps. A tap was a separate
  TopMetal2 shape that met its strap only through the ring's via array, and
  the solver joins shapes of one layer only at their vias, so the north taps
  carried the current of both edges. Drawn as one shape from die edge to die
  edge, each tap strap takes its feed square on the strap itself.
- The 20 um TopMetal1 ring alone spread each tap's current to the straps that
  have no tap.
- A via array in the middle of a strap cut the strap in the solver, so a
  widened VSS ring side works only without strap vias of its own.

The trial grid therefore has 55 um TopMetal2 straps 5 um apart, tap straps
drawn from die edge to die edge, a TopMetal2 VDD bus over the VDD ring side
along the north and south edges (cut where the VSS taps pass), the VSS ring
side widened to 40 um without vias, and cell rails run on to the ring, since
cells beside the east edge lay 110 um from the last VSS strap. The north and
south margins grow from 60.48 to 83.16 um, and the die from 10.442 to
10.582 mm2.

===============================================  ===========  ===========  ===============
Layout, drop at peak                             VDD          VSS          Worst Metal1 rail
===============================================  ===========  ===========  ===============
signed-off top (40 um straps, 20 um ring)        1.78%        1.59%        317 uA
same layout, 60 um tap shapes over the straps    1.35%        1.28%        260 uA
trial, routed, VSS band with strap vias          0.92%        1.23%        not read
trial, routed, band without vias                 0.95%        1.21%        206 uA
trial, routed, rails on to the ring              0.91%        1.05%        124 uA
===============================================  ===========  ===========  ===============

The last row meets the share of 1.2% on both rails, and its worst Metal1 rail
carries 124 uA at peak, 155 uA at 1.25 times peak, which is 35% of the LEF's
440 uA for a 0.44 um rail. These figures come from the script, not from a
whole sign-off run.

Timing, limits and routing of the trials
----------------------------------------

============================  ========  =======  ==============================  ==================
Trial                         Routing   Antenna  Setup at sign-off (slow)        Electrical
============================  ========  =======  ==============================  ==================
grid, repair margins          pass      364.7    -0.104 ns, BIST address         not run
                                                 to a lane
plus lane input buffers       pass      pass     -0.203 ns, BIST read enable     rd_data 317.6 fF
                                                 to an accumulation bank
plus 0.75 ns slew limit,      pass      pass     -0.468 ns, BIST address         slew and capacitance
rails on to the ring                             to a lane (160 endpoints)       over
============================  ========  =======  ==============================  ==================

- Capacitance and slew were repaired with a 15% margin at placement and after
  the clock tree, and every output port got a buffer, which the sign-off
  electrical check then passed for the ports. One capture read register still
  drove 317.6 fF against 300 fF.
- Detailed routing left one TopMetal1 spacing marker over the spine. A
  scripted stage on the routed database reroutes the nets of each marker and
  of the cells beside it in rounds of a widening window, and repairs and
  reroutes what the antenna check still flags. It cleared the marker in every
  trial.
- Sign-off's antenna check failed on ``g_lane[3].u_lane/bist_men`` at a ratio
  of 364.7 against 200, which the flow's own check did not flag: the lane's
  abstract adds the lane's input wiring to a top wire that ran on Metal3 to
  the pin. A buffer beside each lane input (588 in all) cleared it, but the
  buffers added to the memory BIST's broadcast paths into the lanes, which
  already crossed the spine from single registers.
- Moving the capture SRAMs' clock pins up the tree at global routing, to
  clock them no later than their read registers, was undone by the routed
  clock repair, and the SRAM read path ended 0.25 ns worse.

The BIST broadcast paths (address, read enable and data from ``u_mbist`` to
the eight top SRAMs and into the four lanes) bind every trial, with 0.1 to
0.5 ns missing at sign-off's extraction. The signed-off layout meets them with
no margin. The next step is to give those paths their margin at their cause:
a register stage the BIST procedure absorbs, or registers placed at each
SRAM group.

Lane with the reset fix
-----------------------

The lane rebuilt with the reset fix (its reset registers set at once by
``lane_rst``, commit 9cafeed, not on main) routed clean, with setup +0.019 ns
at sign-off against the recorded +0.149 ns. Its whole sign-off run failed the
rtl check, because the design description still gave ``lane_rst`` as a
synchronous reset, and the record check on the lower slack. With that lane,
detailed routing of the top left 559 to 1,061 markers over the capture banks
in three runs, against one with the frozen lane, so the fix is not in the
layout and ``acq_top:gatesim`` stays on the pending list.

Not run
-------

No whole sign-off run was made of a trial layout, so there are no sign-off
IR, EM, DRC or LVS figures for them. ``make signoff`` was not run whole.
