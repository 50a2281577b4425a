=================================
top-place-1: first top placement
=================================

The top was placed with the four partitions as blocks from the placed
partition's abstract (LEF and a Liberty view for each corner, each written
in a session with only that corner loaded, from an SDC without
set_driving_cell). The die is 704.75 x 224.91 um, the partitions stand in a
row on the south edge with 9.85 um channels, and the top region is about
107 um tall.

Global placement alone left WNS -47.8 ps and TNS -918.6 ps. Timing repair at
placement closed it to::

    worst slack max -1.41
    tns max -2.44

The worst path runs from the ``l2_req_ready`` input to the L2 request
queue's count register. The two paths that the design review asked for
were read from build/l1d_top/reports/4_place_request_paths.txt:

================================================= ==========
Path                                              Worst slack
================================================= ==========
P0 to X1 (u_ingress2.head_load_reg to req_pc[19]) +165.1 ps
X1 to the partition's req_set pin                 +416.9 ps
================================================= ==========

Global placement added about 6,650 buffers for long wires and port
buffering about 1,140, so the top's cell count grew by about half from
synthesis. These figures rest on the partition's placed-stage views, which
have ideal clocks, so they are estimates until the partition's routed views
replace them. Clock tree and routing of the top were not run.
