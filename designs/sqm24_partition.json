{
  "top": "sqm24_partition",
  "files": [
    "rtl/sqm_pkg.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/mbist_controller.sv",
    "rtl/carrier_nco.sv",
    "rtl/code_nco.sv",
    "rtl/ca_code_generator.sv",
    "rtl/code_delay_line.sv",
    "rtl/correlator.sv",
    "rtl/deformation_test.sv",
    "rtl/tracking_channel.sv",
    "rtl/history_queue.sv",
    "rtl/dump_packer.sv",
    "rtl/dump_chain.sv",
    "rtl/config_node.sv",
    "rtl/sqm_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "sqm_top_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/reset_stage.sv",
      "rtl/sample_ingress.sv",
      "rtl/covariance_accumulator.sv",
      "rtl/snapshot_ring.sv",
      "rtl/solver_multiplier.sv",
      "rtl/solver_reciprocal.sv",
      "rtl/solver_cordic_stage.sv",
      "rtl/solver_cordic.sv",
      "rtl/solver_combine.sv",
      "rtl/solver_matrix.sv",
      "rtl/solver_qr_control.sv",
      "rtl/solver_backsub.sv",
      "rtl/weight_solver.sv",
      "rtl/combiner.sv",
      "rtl/ahb_slave.sv",
      "rtl/register_bridge.sv",
      "rtl/config_master.sv",
      "rtl/dump_merge.sv",
      "rtl/mbist_sequencer.sv",
      "rtl/jtag_tap.sv",
      "rtl/sqm_top.sv",
      "tb/ahb_master.sv",
      "tb/jtag_master.sv",
      "tb/sqm_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/sqm24"
    ],
    "seconds": 68,
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition_nw",
    "plusargs": [
      "+test=virus",
      "+test=jammer",
      "+test=epoch,all_zero",
      "+test=nco_arm",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=tap,mbist_fault +sram_stuck=g_channel[0],g_bank[0]/g_channel[0],g_bank[0]/g_channel[1],g_bank[1]/g_channel[1],g_bank[1]/g_channel[2],g_bank[2]/g_channel[2],g_bank[2]/g_channel[3],g_bank[3]/g_channel[3],g_bank[3]/g_channel[4]/g_channel[4]/g_channel[5]/g_channel[5]",
      "+test=backpressure",
      "+test=registers",
      "+test=mbist",
      "+test=saturation",
      "+test=shift"
    ],
    "defines": [
      "SQM24"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sqm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "defines": [
    "SQM24"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/partition/setup.tcl",
    "sdc": [
      "constraints/sqm24_partition_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
