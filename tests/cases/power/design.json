{"clocks": [{"port": "core_clk", "period_ns": 1.0}]}
