{
    "top": "bpa_lane",
    "files": [
        "rtl/bpa_sine_pkg.sv",
        "rtl/bpa_clock_gate.sv",
        "rtl/bpa_lane_stepper.sv",
        "rtl/bpa_lane_fetch.sv",
        "rtl/bpa_interp.sv",
        "rtl/bpa_sine_table.sv",
        "rtl/bpa_rotator.sv",
        "rtl/bpa_accumulator.sv",
        "rtl/bpa_lane.sv"
    ],
    "inc": [],
    "clocks": [
        {
            "port": "core_clk",
            "period_ns": 10.0,
            "target_ns": 10.0
        }
    ],
    "reset": {
        "port": "core_rst_n",
        "active": "low",
        "sync": false
    },
    "bench": {
        "top": "bpa_tb",
        "files": [
            "rtl/bpa_sync.sv",
            "rtl/bpa_reset_sync.sv",
            "rtl/bpa_sram.sv",
            "rtl/bpa_passthrough.sv",
            "rtl/bpa_line_loader.sv",
            "rtl/bpa_gather.sv",
            "rtl/bpa_geometry.sv",
            "rtl/bpa_sequencer.sv",
            "rtl/bpa_drain.sv",
            "rtl/bpa_registers.sv",
            "rtl/bpa_revision.sv",
            "rtl/bpa_apb.sv",
            "rtl/bpa_top.sv",
            "model/bpa_model_pkg.sv",
            "tb/sram_model.sv",
            "tb/bpa_tb_apb_monitor.sv",
            "tb/bpa_tb.sv"
        ],
        "inc": [],
        "defines": {
            "BPA_REVISION": "2",
            "BPA_EXPECTED_REVISION": "2"
        },
        "data": [],
        "seconds": 40,
        "instance": "dut.u_lane0",
        "plusargs": [
            "+test=workload",
            "+test=resets",
            "+test=crossing",
            "+test=lines",
            "+test=pairs",
            "+test=edges",
            "+test=settings",
            "+test=drain",
            "+test=apb_errors",
            "+test=random +seed=1",
            "+test=random +seed=2"
        ]
    },
    "spec": "doc/plan.rst",
    "model": null,
    "macros": [],
    "platform": "sky130hd",
    "flow": {
        "config": "flow/bpa_lane/config.mk",
        "sdc": [
            "constraints/bpa_lane_func.sdc"
        ]
    },
    "goal": {
        "figure": "cells",
        "claimed": null
    },
    "lineage": {
        "kind": "own",
        "documents": []
    }
}
