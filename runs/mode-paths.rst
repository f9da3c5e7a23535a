Worst paths of each mode
========================

The final stage of each level listed the worst paths of the functional mode only. It now also writes
``build/LEVEL/reports/8_final_MODE_paths.txt`` for ``func``, ``shift`` and ``bist``, with the worst setup and hold
slack at the slow and fast corners, the ten worst endpoints of each path group and the worst path of each group
in full. Each mode's constraints are read once the final layout is extracted, as the final report reads the
functional ones.

At commit 3553bb9 with this change, ``make final-partition final-top THREADS=4`` ran in a clone of the
repository whose build folder held a copy of both levels' existing build. Only the final stage of each level ran
again, in about 12 s for the partition and 28 s for the top, and the flow's gate passed on the result
(``PASS flow gate: 0 checks failed``). The final DEF and database of both levels kept their content, and the
stage's earlier reports and figures are unchanged::

    957237cdc73887c52ebf1c16ec860e6ed0d1f0687cbdb9a1d80802a708d47864  build/sqm_partition/final.def
    59a19af5e72a57b32476cc6759234358318d716b73980f99fb7cef0a43b7036c  build/sqm_partition/final.odb
    97fca0397be2c44028b000f61af6627d9734633fac13b86f9bbea6109ae1033a  build/sqm_top/final.def
    22bee8888ce05626486c0fb50ce65c2c62e6cb18fad36640fc383cdd1dfc915a  build/sqm_top/final.odb

Reading the modes in turn
-------------------------

The modes are read one over the other in the same session. The top's ``func`` and ``bist`` constraints cut the
paths to ``scan_out``, and reading ``shift`` after them leaves that cut in place. In a trial without a remedy the
shift report held no path to ``scan_out``, and the constraints that the timer wrote back kept the false path.
The top's final stage therefore takes the cut back (``unset_path_exceptions``) before it reads ``shift``. With
that, in trial sessions on the final databases and their SPEF files, ``write_sdc`` after each mode gave the same
file as a session that read that mode alone, for every mode at both levels. The partition's constraints hold no
exception that depends on the mode. Note that the check of unconstrained endpoints in ``finish_level`` still
reads ``shift`` after ``func``, with the cut in force.

Classes
-------

The ``bist`` constraints take the functional branch of each level's SDC, so the ``bist`` reports equal the
``func`` reports byte for byte at both levels. Hold does not depend on the clock periods, and every mode has
the same worst hold paths. The table gives the figures of the new reports.

========= ============ ============== ====================================================== ===========
level     modes        check, corner  worst path and class                                   slack
========= ============ ============== ====================================================== ===========
top       func, bist   setup, slow    ``u_sample_ingress.sample_valid`` to                   +0.281 ns
                                      ``u_covariance_accumulator.g_lane[0].term[15]``,
                                      register to register across units, through the
                                      valid flag's fanout and a lane's multiplier
top       func, bist   setup, fast    ``scan_in[15]`` to ``u_partition_sw/scan_in[7]``,      +1.633 ns
                                      port to partition pin under the 4.0 ns scan budget
top       shift        setup, slow    ``u_jtag_tap.tdo`` (falling ``tck``) to ``tdo``,       +8.113 ns
                                      port budget of the TAP, 10 ns
top       every mode   hold, slow     ``u_ring_mbist.bist_wdata[4]`` to ``A_BIST_DIN[4]``    +0.143 ns
                                      of the ring SRAM of bank 2, SRAM test data pin
top       every mode   hold, fast     ``u_snapshot_ring.write_data[97]`` to ``A_DIN[1]`` of  +0.053 ns
                                      the ring SRAM of bank 3, SRAM data pin
partition func, bist   setup, slow    ``dump_out_tready`` to                                 +0.692 ns
                                      ``u_dump_chain.dump_out_tdata[9]``, port to register
                                      under the 60% port budget
partition shift        setup, slow    the same path, budget 24 ns                            +14.026 ns
partition every mode   hold, slow     ``g_channel[2].u_history_queue.command_wdata[10]`` to  +0.261 ns
                                      the history SRAM's ``A_DIN[10]``, SRAM data pin
partition every mode   hold, fast     ``scan_in[6]`` to ``u_dump_chain.fifo_data[1][18]``    +0.083 ns
                                      (``SCD``), scan port to a chain's first flip-flop
                                      under the 0 ns minimum budget
========= ============ ============== ====================================================== ===========

At the top in ``func`` the product registers of the covariance lanes fill the ten worst endpoints of ``clk``,
with the sample port ``s_axis_sample_tvalid`` to ``u_sample_ingress.sample_data[44]`` at +0.34 ns under its
2.7 ns budget among them. The bus inputs reach the slave at +6.61 ns (``haddr[1]`` to ``hresp``), the reset
recovery from the core synchronizer to ``u_east_reset`` at +1.10 ns, and the removal from ``hresetn`` at
+0.10 ns at the fast corner. ``tdo`` stays at +8.11 ns in every mode, because ``tck`` keeps its period.

In ``shift`` the scan paths lead ``clk`` and ``hclk``. The last flip-flop of chain 8 (``u_east_reset.released``)
reaches ``scan_out[8]`` at +11.55 ns and ``u_ahb_slave.hrdata[24]`` reaches ``scan_out[16]`` at +13.68 ns,
under the 24 ns budget. The scan inputs reach the partitions' scan pins at +13.74 ns and the first flip-flop of
chain 16 at +14.63 ns. Inside the chains the worst shift hold, from one flip-flop to the next one's ``SCD``, is
+0.06 ns at the fast corner (``u_weight_solver.u_cordic``), in every mode. At the partition the port path to
the dump chain stays the worst in ``shift``, as its budget grows with the period.

No clock-gate enable is among the ten worst endpoints of any group. A separate session on the same final
databases and parasitics gave the worst ``GATE`` pins of the clock gates, +1.131 ns of setup at the slow corner
and +0.449 ns of hold at the fast one at the top (from ``u_weight_solver.state[2]`` and
``u_covariance_accumulator.accumulate_phase[3]``), and +0.822 ns and +0.347 ns at the partition (from
``g_channel[0].u_tracking_channel.u_code_nco.accumulator[1]`` and ``u_config_node.channel_reg_write[0]``). The
same session gave +14.615 ns of setup to the partition's ``scan_out[5]`` in ``shift``.

The release runs of the sign-off name the same worst path in each mode and corner but one, with slack that
differs by its own extraction (Integration notes, section Hand-off views): +0.352 ns and +8.128 ns of setup and
+0.048 ns of hold at the top, +0.706 ns and +14.040 ns of setup at the partition. At the partition's fast
corner the sign-off's worst hold is ``dump_in_tdata[50]`` to ``u_dump_chain.fifo_data[1][50]``, which the new
report lists second at the same +0.08 ns.

Not checked: the flow's gate in CI does not read the new reports, and the clock-gate figures come from the
separate session, not from the reports.
