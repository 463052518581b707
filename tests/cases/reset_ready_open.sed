# fabric request ready no longer closed by the reset synchronizer
s/^  assign fab_req_ready = ready_q & port_open;$/  assign fab_req_ready = ready_q;/
