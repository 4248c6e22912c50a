{
  "top": "twinberry_l0p",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk_g6",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk_g5",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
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
    "top": "l0p_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "fw/l0p_fw.hex",
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=g6_x1",
      "+test=nak",
      "+test=gen5",
      "+test=width",
      "+test=rate",
      "+test=skew",
      "+test=errors",
      "+test=resets",
      "+test=df +scan_clk",
      "+test=gaps",
      "+test=policy"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/l0p_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/func_g6.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Power Control of High Speed Network Interconnects in Data Centers"
    ]
  }
}