=====================================================
Run 25: hold from the receive reset in scan shift
=====================================================

The partition's constraints took no hold check from ``rx_rst_n`` in any mode,
while the top's ``scan_shift`` constraints time ``rx_rst_n_0`` to
``rx_rst_n_3`` on ``scan_clk`` with a minimum input delay of 0. The partition's
views therefore carried no hold arc on the pin, and the top's repair could not
see the shift hold that flat timing of run 23 found at FF past the partition
pin (-35.3 ps from ``rx_rst_n_3``, -27.0 ps from ``rx_rst_n_0``). Run 24 put two
delay cells ahead of each pin, sized from the library's tables.

Since 9eab4e3 the partition gives ``rx_rst_n`` an input delay in
``scan_shift`` against ``core_clk`` at its mean arrival, with a maximum of 65%
of the period and a minimum of 0, like its other core inputs. ``core_clk`` is
the reference because the top's core tree drives that pin and the top counts
its shift budgets from the same tree, so the paths into the receive domain take
the 40 ps window between the two clocks. Removal at the synchronizer flops stays
excepted, on the reset bypass proof, exactly as flat timing sets it. Both rates
keep their bound of 298.667 ps and no hold check.

The shift bound of 853.333 ps from the port was dropped. OpenSTA counts the
input delay of a port into a ``set_max_delay`` from it, so with the 6.5 ns input
delay the bound read -5,977.5 ps on the path to ``g_entry[7].u_gate.u_icg/ENA``
at FF. A first try with ``-min`` alone kept the bound but left the port without
a setup path, and sign-off's ``sdc`` group failed it:

.. code-block:: text

   fail input_delay/scan_shift: rx_rst_n: set_input_delay lacks -max -fall and -max -rise

Runs
====

Every step ran at 4 threads in a build folder holding a copy of run 23's
partition layout (the release). The shift hold round (``ifp_port.eco``) ran
again from ``base/6_final.odb`` with the new constraints, then the views of
``ifp_port.views``, one session a corner, then the same views with
``SIGNOFF_MODE=scan_shift``, whose FF view equals the one that the hand-off rule
writes for ``scan_shift``. Sign-off ran its ``timing`` and ``crossings`` groups,
with ``--record``.

The hold round added no cell. Its own reading of the ``rx_rst_n`` paths at FF
was +14.2 ps, above its 10 ps margin, against sign-off's +7.1 ps, because with
both corners in one session the reference register is the one nearest the mean
at both corners (117.3 ps at FF against sign-off's 110.2 ps).

.. code-block:: text

   [INFO RSZ-0033] No hold violations found.
   Hold round added 0 cells

Sign-off's worst ``rx_rst_n`` path at FF in shift:

.. code-block:: text

   Startpoint: rx_rst_n (input port clocked by core_clk)
   Endpoint: u_rx_fifo.write_pointer[1]$_SDFFE_PP0P_
                              0.0480    0.1478   inter-clock uncertainty
                                        0.0071   slack (MET)

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - partition, shift hold from ``rx_rst_n``, sign-off, SS / TT / FF
     - not timed
     - +54.3 / +22.6 / +7.1 ps (``write_pointer[1]``); +21.2 ps at FF into
       the core domain (``acknowledged``)
   * - partition, worst hold, sign-off
     - +6.2 ps (FF)
     - +6.2 ps (FF)
   * - partition, shift setup, sign-off, SS / TT / FF
     - +435.8 / +573.2 / +652.1 ps under the 853.333 ps bound
     - +2,595.1 / +2,768.4 / +2,865.5 ps on the same path
   * - partition, shift recovery at the synchronizers, sign-off, SS
     - +828.1 ps
     - +3,064.4 ps
   * - partition, shift port registers, core and rx
     - 420 and 568, skew 10.5 ps (rx, SS)
     - 424 and 571, skew 10.6 ps (rx, SS)
   * - partition, excepted endpoints
     - 410
     - 368
   * - shift FF view, ``rx_rst_n`` hold arc
     - none
     - 43.2 ps rise, 60.9 ps fall (``core_clk``); 27.9 ps rise, 38.5 ps fall
       (``rx_clk``)
   * - views of ``ifp_port.views`` (flow mode), ``rx_rst_n`` hold arc
     - none
     - none, every view unchanged
   * - top of run 23 (eco2), shift hold at FF at ``u_portP/rx_rst_n``, P = 0 to 3
     - not timed
     - -8.3, +67.2, +60.9, -15.8 ps; -23.3, +52.2, +45.9, -30.8 ps with the
       repair's boundary margins

Every other figure of the two groups equals that of run 24.

On the top the shift FF view was read in one session with the second ECO pass's
database and parasitics and the top's ``scan_shift`` constraints. With the
boundary margins that the top's hold repair takes, ports 0 and 3 read within
4.5 ps of flat timing. The views of ``ifp_port.views`` are written in the flow's
own mode, where ``test_mode`` is low and ``rx_rst_n`` reaches only its
synchronizers, and the top's flow and sign-off read those views in every mode.
The top's repair therefore still does not see this hold, and the delay cells of
the third ECO pass stay until its ``scan_shift`` sessions read the partition's
``scan_shift`` views.

Not run: the partition's other sign-off groups, flat timing (it needs a top
sign-off of the same layout) and any stage of the top.
