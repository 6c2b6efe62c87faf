# Pad order

# Host data bytes, high bit first
host_high = [f"host_data[{i}]" for i in range(15, 7, -1)]
host_low = [f"host_data[{i}]" for i in range(7, -1, -1)]

# Pad order along each edge: north and south from west to east, east and west from south to north
order = {
    "north": host_high + ["iovdd", "vdd", "host_valid", "host_clk", "host_ready", "vss", "iovss"] + host_low,
    "west": [f"out_data[{i}]" for i in range(7, 3, -1)] + ["iovss", "vss", "out_ready", "out_clk", "out_valid",
                                                            "vdd", "iovdd"] + [f"out_data[{i}]" for i in range(3, -1, -1)],
    "south": ["core_clk", "vss", "vdd", "rst_n", "scan_en", "test_mode", "irq", "iovdd", "iovss"],
    "east": ["vss", "vdd", "ana_bias", "ana_vref_n", "ana_vref_p", "avss", "avdd", "avss", "avdd",
             "ana_vin_b", "ana_vin_g", "ana_vin_r", "sensor_led_b", "sensor_led_g", "sensor_led_r",
             "sensor_start", "sensor_clk"],
}

# Coordinate that each edge's list ascends in
axis = {"north": "x", "south": "x", "east": "y", "west": "y"}
