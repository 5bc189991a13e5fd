bench +verilator+seed+1 +test=workload +period_ns=1 +so_from_ns=4613.0 +so_to_ns=6113.0
