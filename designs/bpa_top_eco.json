{
    "top": "bpa_top",
    "files": [
        "build/bpa_top_eco/src/rtl/bpa_sine_pkg.sv",
        "build/bpa_top_eco/src/rtl/bpa_accumulator.sv",
        "build/bpa_top_eco/src/rtl/bpa_apb.sv",
        "build/bpa_top_eco/src/rtl/bpa_clock_gate.sv",
        "build/bpa_top_eco/src/rtl/bpa_drain.sv",
        "build/bpa_top_eco/src/rtl/bpa_gather.sv",
        "build/bpa_top_eco/src/rtl/bpa_geometry.sv",
        "build/bpa_top_eco/src/rtl/bpa_interp.sv",
        "build/bpa_top_eco/src/rtl/bpa_lane.sv",
        "build/bpa_top_eco/src/rtl/bpa_lane_fetch.sv",
        "build/bpa_top_eco/src/rtl/bpa_lane_stepper.sv",
        "build/bpa_top_eco/src/rtl/bpa_line_loader.sv",
        "build/bpa_top_eco/src/rtl/bpa_passthrough.sv",
        "build/bpa_top_eco/src/rtl/bpa_registers.sv",
        "build/bpa_top_eco/src/rtl/bpa_revision.sv",
        "build/bpa_top_eco/src/rtl/bpa_reset_sync.sv",
        "build/bpa_top_eco/src/rtl/bpa_rotator.sv",
        "build/bpa_top_eco/src/rtl/bpa_sequencer.sv",
        "build/bpa_top_eco/src/rtl/bpa_sine_table.sv",
        "build/bpa_top_eco/src/rtl/bpa_sram.sv",
        "build/bpa_top_eco/src/rtl/bpa_sync.sv",
        "build/bpa_top_eco/src/rtl/bpa_top.sv"
    ],
    "inc": [],
    "defines": {
        "BPA_REVISION": "3"
    },
    "clocks": [
        {
            "port": "core_clk",
            "period_ns": 12.5,
            "target_ns": 12.5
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
            "build/bpa_top_eco/src/tb/bpa_tb.sv",
            "build/bpa_top_eco/src/tb/bpa_tb_apb_monitor.sv"
        ],
        "inc": [],
        "defines": {
            "BPA_EXPECTED_REVISION": "3"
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
        "config": "flow/bpa_top_eco/config.mk",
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
