{
    "top": "bpa_top",
    "files": [
        "rtl/bpa_sine_pkg.sv",
        "rtl/bpa_accumulator.sv",
        "rtl/bpa_apb.sv",
        "rtl/bpa_clock_gate.sv",
        "rtl/bpa_drain.sv",
        "rtl/bpa_gather.sv",
        "rtl/bpa_geometry.sv",
        "rtl/bpa_interp.sv",
        "rtl/bpa_lane.sv",
        "rtl/bpa_lane_fetch.sv",
        "rtl/bpa_lane_stepper.sv",
        "rtl/bpa_line_loader.sv",
        "rtl/bpa_passthrough.sv",
        "rtl/bpa_registers.sv",
        "rtl/bpa_revision.sv",
        "rtl/bpa_reset_sync.sv",
        "rtl/bpa_rotator.sv",
        "rtl/bpa_sequencer.sv",
        "rtl/bpa_sine_table.sv",
        "rtl/bpa_sram.sv",
        "rtl/bpa_sync.sv",
        "rtl/bpa_top.sv"
    ],
    "inc": [],
    "defines": {
        "BPA_REVISION": "5"
    },
    "clocks": [
        {
            "port": "core_clk",
            "period_ns": 10.0,
            "target_ns": 10.0
        },
        {
            "port": "apb_clk",
            "period_ns": 40.0,
            "target_ns": 40.0
        }
    ],
    "reset": {
        "port": "core_rst_n",
        "active": "low",
        "sync": false
    },
    "more_resets": [
        {
            "port": "apb_rst_n",
            "active": "low",
            "sync": false
        }
    ],
    "bench": {
        "top": "bpa_tb",
        "files": [
            "model/bpa_model_pkg.sv",
            "tb/bpa_tb.sv",
            "tb/bpa_tb_apb_monitor.sv"
        ],
        "inc": [],
        "defines": {
            "BPA_EXPECTED_REVISION": "5"
        },
        "data": [],
        "seconds": 40,
        "plusargs": [
            "+test=workload",
            "+test=overrun",
            "+test=resets",
            "+test=crossing",
            "+test=lines",
            "+test=halt",
            "+test=pairs_edges",
            "+test=settings",
            "+test=drain",
            "+test=apb_errors",
            "+test=random +seed=1",
            "+test=random +seed=2"
        ]
    },
    "spec": "doc/plan.rst",
    "model": "model/bpa_model_pkg.sv",
    "macros": [
        "sky130_sram_2kbyte_1rw1r_32x512_8",
        "bpa_lane"
    ],
    "platform": "sky130hd",
    "flow": {
        "config": "flow/bpa_top/config.mk",
        "sdc": [
            "constraints/bpa_top_func.sdc"
        ]
    },
    "goal": {
        "figure": "bench_pulse_cycles",
        "claimed": null
    },
    "lineage": {
        "kind": "own",
        "documents": []
    }
}
