{
  "top": "prawn_slice",
  "files": [
    "rtl/prawn_pkg.sv",
    "rtl/common/prawn_bf16_round.sv",
    "rtl/common/prawn_fp32_add.sv",
    "rtl/common/prawn_fp32_from_int.sv",
    "rtl/common/prawn_fp32_mul.sv",
    "rtl/common/prawn_fp32_quant.sv",
    "rtl/common/prawn_icg.sv",
    "rtl/common/prawn_regfile_128x64.sv",
    "rtl/common/prawn_sram_64x256.sv",
    "rtl/common/prawn_sync2.sv",
    "rtl/slice/prawn_acc_banks.sv",
    "rtl/slice/prawn_attend.sv",
    "rtl/slice/prawn_exp2.sv",
    "rtl/slice/prawn_finalize.sv",
    "rtl/slice/prawn_head_out.sv",
    "rtl/slice/prawn_merge.sv",
    "rtl/slice/prawn_query_store.sv",
    "rtl/slice/prawn_recip.sv",
    "rtl/slice/prawn_score_accumulate.sv",
    "rtl/slice/prawn_score_array.sv",
    "rtl/slice/prawn_score_dot.sv",
    "rtl/slice/prawn_score_key.sv",
    "rtl/slice/prawn_score_lane.sv",
    "rtl/slice/prawn_score_tree.sv",
    "rtl/slice/prawn_slice.sv",
    "rtl/slice/prawn_slice_ingress.sv",
    "rtl/slice/prawn_slice_regs.sv",
    "rtl/slice/prawn_softmax.sv",
    "rtl/slice/prawn_value_array.sv",
    "rtl/slice/prawn_value_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.901,
      "target_ns": 0.901
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prawn_tb",
    "files": [
      "rtl/spine/prawn_ahb_slave.sv",
      "rtl/spine/prawn_broadcast.sv",
      "rtl/spine/prawn_control.sv",
      "rtl/spine/prawn_intake.sv",
      "rtl/spine/prawn_output_packer.sv",
      "rtl/spine/prawn_pass_status.sv",
      "rtl/spine/prawn_quantizer.sv",
      "rtl/spine/prawn_read_scheduler.sv",
      "rtl/spine/prawn_reg_bridge.sv",
      "rtl/spine/prawn_regs.sv",
      "rtl/spine/prawn_reset_ctrl.sv",
      "rtl/spine/prawn_slice_port.sv",
      "rtl/spine/prawn_tile_buffer.sv",
      "rtl/prawn_mla.sv",
      "tb/prawn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=stream +case=passes",
      "+test=stream +case=overlap",
      "+test=backpressure +case=passes +seed=3",
      "+test=backpressure +case=overlap +seed=5",
      "+test=stream +case=special",
      "+test=stream +case=sequence",
      "+test=registers",
      "+test=reset_stream +seed=1",
      "+test=reset_ahb +seed=1",
      "+test=reset_sweep,short_pass",
      "+test=reset_min +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/prawn_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prawn_slice/config.mk",
    "sdc": [
      "constraints/prawn_slice.sdc"
    ]
  },
  "goal": {
    "figure": "token_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
