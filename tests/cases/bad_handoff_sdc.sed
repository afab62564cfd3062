/^set_max_delay -ignore_clock_latency\\$/{
N
N
/get_ports {rst_n}/d
}
