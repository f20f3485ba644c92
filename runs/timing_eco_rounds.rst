Timing ECO rounds
=================

base_02's timing ECO repaired once on extracted parasitics, then routed every signal net again. The new
wires moved the slacks that it had repaired on, and sign-off found what was left: hold misses of up to
12.1 ps on 1 to 55 endpoints per corner and mode, and 14 pins over the slew limit. The stage now checks
itself. After its route it extracts again, times each corner and mode in a session of its own with only
that corner loaded (flow/lib/timing_check.tcl, which fails on any setup, hold, slew, capacitance or TT
clock-pin slew miss), and repairs again, for at most ``eco_rounds`` rounds before it fails.

The runs below took base_02's timing-ECO database as the input of a second round, at 4 threads, to try
the round before the next base.

Runs
----

``eco_round_01`` repaired in one func session (17 buffers for slew, 122 cells resized for setup, 197 hold
buffers with 1,503 nets kept from hold repair) and routed only the changed nets, incrementally in that
session. The router stopped on a pin it found no access point for, on a net that the round had not touched::

    [ERROR DRT-1231] Pin u_tracker.update_queued\[5\]$_DFF_P_/SE does not have access point

``eco_round_02`` removed that net's wires and routed again, as the router's message suggests. The route
ended with 18 markers, and the check of its database gave:

======= ===== ============ =========== ================= ====================
Corner  Mode  Setup (ps)   Hold (ps)   Slew misses       Clock-pin slew (ps)
======= ===== ============ =========== ================= ====================
SS      func  -25.9        26.8        0                 79.0
SS      shift 242.0        15.1        0                 79.0
TT      func  132.5        18.4        0                 73.6
TT      shift 682.0        -2.9        0                 73.6
FF      func  207.0        7.6         15                72.9
FF      shift 789.0        -11.5       15                72.9
======= ===== ============ =========== ================= ====================

Three findings came out of it:

- The SS miss runs from ``ack_data[3]`` to ``u_tracker.update_in_flight`` through six hold buffers that the
  earlier stages had put on a net that the setup path shares (130 ps). This is the same pattern as the
  count RAM loop, so hold repair now keeps off every net on a path with under 60 ps of setup slack, from
  the tree stage on.
- Hold in shift is repaired nowhere in a func session: in shift ``ctrl_clk`` follows ``core_clk``, so paths
  such as ``s_axil_wdata`` to ``table_wdata`` have other clock relations. Each round now has a second
  session in shift that repairs hold only, with the func session's protected nets kept from it.
- Incremental routing is not reliable on this block, so each round routes every signal net again from new
  guides, as the first round does. A round then takes about 30 minutes at 8 threads.

``eco_round_03`` ran the two sessions. The shift session found 71 hold endpoints and inserted 165 buffers.
Its route was stopped once the next base reached the same stage, so it has no figures of its own.

Slew margin on every net: base_05
---------------------------------

base_03 kept 19 ``scan_en`` pins over 320 ps at FF after its last reroute, so base_05 (commit 6ee6026)
repaired every net at a slew margin of 50 ps instead of 20. Its first round then took 2,405 cells new or
resized (base_03: 1,020) and left no slew miss in any corner, but setup at SS fell from -3.7 ps after the
route to -49.7 ps:

======= ===== ============ =========== ================= ====================
Corner  Mode  Setup (ps)   Hold (ps)   Slew misses       Clock-pin slew (ps)
======= ===== ============ =========== ================= ====================
SS      func  -49.7        12.0        0                 75.4
SS      shift 469.0        11.9        0                 75.4
TT      func  98.0         -0.3        0                 69.7
TT      shift 692.3        -0.3        0                 69.7
FF      func  167.3        -10.3       0                 67.3
FF      shift 752.4        -10.3       0                 67.3
======= ===== ============ =========== ================= ====================

The SS miss is the transmit select's path from ``u_tx.pkt_count`` into ``u_rotator.g_put_slice[7]``'s gate
enable, where the repair put two slew buffers (``load_slew17926`` and ``wire17925``, 88 ps together) on
the long wire behind the placement buffers. The gate's clock arrives 181 ps before the counter's, so the
path has little room. From commit a50124c the margin is 20 ps again, and only the ``scan_en`` tree (the
port's buffers and every net they drive) is repaired a second time at 50 ps, with all other nets held. The
FF hold miss is a reorder-buffer register file's write data (``u_rob.g_memory[6]``, 50 ps of hold in its
typical-only view, its clock 43 ps after the launching register's).
