=====================================================================
Run 33: the targets script on run 32's layout, reading its includes
=====================================================================

The targets script read the top's routed database from ``[files]`` of
``signoff/oita_ifp.toml`` alone, and on this branch that table lies in the
included ``signoff/oita_ifp_common.toml``; on run 32 five targets read
MISSING. From f4f6b1b the script takes both levels' databases from
``checks/signoff_config.py``, which reads a configuration through its
includes and ``[vars]``. The three targets that run 32's layout then misses
stand in ``signoff/pending`` (fea8566).

What was run
------------

One ``make -j2 signoff NUM_CORES=12`` at fea8566 in the project checkout, on
the build folder of run 32. Every flow stage was kept (same inputs, same
thread count), so the layout is that of 979475d. Sign-off of both levels ran
again, since ``signoff/pending`` and ``tests/cases`` are among its inputs,
and flat timing and the targets script after it; the four-state check, the
mux pulse test and both scan shifts were kept from run 32.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - partition sign-off
     - 5 min 30 s
     - SIGNOFF PASS, 28 checks
   * - top sign-off
     - 25 min 2 s
     - SIGNOFF PASS, 30 checks, figures equal to run 32's record
   * - flat timing
     - 3 min 7 s
     - FLAT TIMING PASS
   * - targets script
     - under a minute
     - 21 of 24 targets met, 3 failed, none missing
   * - whole make
     - 34 min
     - exit 1, on the targets script alone

``checks/signoff_config_test.sh`` passes at fea8566. Run on 123283d's targets
script with only its ``--paths`` option added, it failed on the script's
lookup, which gave ``signoff/oita_ifp.toml [files] odb`` for the top.

Targets
-------

.. code-block:: text

   ifp_port utilization at the floorplan         58 +- 1 %               58.0 %                                                         PASS
   ifp_port outline height over width            1.25 +- 0.02            1.250 (53.136 x 66.420 um)                                     PASS
   ifp_port routing layers                       M1-M5                   M1-M5                                                          PASS
   ifp_port SLVT share of cells                  <= 25 %                 15.4 % (1730 of 11218)                                         PASS
   ifp_port cells                                <= 18000 (1.5 x 12000)  8739 (synthesized, buffers and ties aside)                     PASS
   ifp_port IR drop on VDD                       <= 1 %                  0.336 %                                                        PASS
   ifp_port IR drop on VSS                       <= 1 %                  0.412 %                                                        PASS
   oita_ifp utilization at the floorplan         53 +- 1 %               51.9 %                                                         FAIL
   oita_ifp outline height over width            1.25 +- 0.02            1.250 (242.784 x 303.480 um)                                   PASS
   oita_ifp routing layers                       M1-M7                   M1-M7                                                          PASS
   oita_ifp SLVT share of cells                  <= 25 %                 9.0 % (4291 of 47676)                                          PASS
   oita_ifp cells                                <= 66562 (1.5 x 44375)  34973 (synthesized, buffers and ties aside)                    PASS
   oita_ifp IR drop on VDD                       <= 2 %                  0.736 %                                                        PASS
   oita_ifp IR drop on VSS                       <= 2 %                  0.813 %                                                        PASS
   oita_ifp channels between hard objects        < 10 um                 2.14 um (u_lookup.g_bank\[0\].u_vlan_sram.u_macro to u_port3)  PASS
   SLVT share of cells, four partitions and top  <= 25 %                 12.1 % (11211 of 92548)                                        PASS
   IR drop on VDD, partition and top             <= 3 %                  1.072 %                                                        PASS
   IR drop on VSS, partition and top             <= 3 %                  1.224 %                                                        PASS
   core skew across the hierarchy, func_25g      <= 100 ps               169.5 ps (func_25g at SS)                                      FAIL
   core insertion from the mux, func_25g         <= 595 ps               500.3 ps (func_25g at SS)                                      PASS
   core skew across the hierarchy, func_10g      <= 100 ps               169.5 ps (func_10g at SS)                                      FAIL
   core insertion from the mux, func_10g         <= 595 ps               500.3 ps (func_10g at SS)                                      PASS
   rx skew                                       <= 80 ps                19.7 ps (func_25g at SS)                                       PASS
   rx insertion from rx_clk                      <= 350 ps               315.4 ps (func_25g at SS)                                      PASS
   TARGETS FAIL: 3 failed, 0 missing

The five targets that run 32 could not measure pass: the outline is 1.250
high over wide, the top routes on M1 to M7, 9.0% of the top's cells and 12.1%
of the whole block's (four partitions and the top) are SLVT, and the widest
channel between hard objects is 2.14 um. The three failures are those of
run 32, and each has a row in ``signoff/pending`` with its figure and cause:
``targets/oita_ifp_utilization``, ``targets/core_skew_func_25g`` and
``targets/core_skew_func_10g``. No layout was made in this run.
