route-4: settings copies held in their band (dropped)
======================================================

Run route-3's flow with three changes: electrical repair to a slew of
0.8 ns, the SRAM clock taps moved to earlier tree nets where a lead was
short, and the core's copies of the per-channel settings (`u_config`
filter bounds and enables, channel enables, drop-count snapshot) held in
their port's west band by name. At 8 threads, from the floorplan.

- Placement: electrical repair inserted 6,431 buffers in 2,027 nets (19 in
  20 nets in run route-3); setup +0.202 ns after repair.
- Tree: the re-tapping moved the frame buffers' port A from 0.148 to 0.185
  ns of lead at the fast corner; hold repair inserted 1,024 buffers, and
  setup ended at -1.946 ns (13 endpoints).
- First global route: 39 extra passes to clear the overflow, 9 min 57 s,
  6,293,318 um of wire (5,124,708 um in run route-2), setup -7.343 ns (449
  endpoints), hold -0.576 ns. The worst stage was an `o21ai_1` driving a
  detoured net, 3.02 ns.

A second run of the same flow with the slew limit at 1.5 ns (route-4b, at 6
threads, stopped in the tree stage) inserted 5,017 buffers in 1,242 nets at
placement. Without the held copies the flow inserts 4,946 in 1,189 at
1.5 ns (most of them for the kit's fanout limit of 8, 587 nets; run
route-5b) and 6,328 in 1,974 at 0.8 ns (run route-5), and run route-5,
without the held copies but at 0.8 ns, needed more than 35 extra passes of
its first global route as well. The longer route thus came with the slew
limit. The held copies were dropped with it, so their effect alone was not
measured.
