eco-6: the ECO's patch buffers, base-cell sizing and round choice (trials)
==========================================================================

The functional ECO stage (`flow/eco_functional.tcl`) run by hand at 6
threads on route-19e's routed base and the ECO netlist of that run, in two
tries, with the patch-tool and repair changes of commit 7aa00df, and the
first try without the row test of commit 6e0e719. Scratch OpenROAD sessions
on route-19e's ECO layout (signoff's slow SPEF) gave the path figures below.
Route-19e's own ECO (the stage before these changes) is given beside it.

Read before the trial: route-19e's worst ECO path
---------------------------------------------------

`u_packer.marked[13]` to `u_packer.buffer_length_0[7]`, -0.108 ns in
`signoff`: the base part (marked flop of drive 1 with 168 fF on its output,
0.98 ns; the ten-gate ripple of the flush mark; four wire buffers round
frame buffer 0, 0.88 ns) reaches the patch at 10.16 ns; the patch adds an
inverter, an and2, an a21oi, a nor2, a buffer, an inverter and a nand2
(0.91 ns), then five `sg13g2_buf_2` of fanout 2 in a chain (0.68 ns) and
the length register's mux. The chain came from the patch tool: a split
moved the nearest load of a full net onto a new buffer, and the nearest
load was the previous split's buffer at the same place.

Changes tried
-------------

1. Patch tool: a split moves a real load, not an earlier split's buffer,
   and a new net's buffered copy takes that net's next loads. Written
   offline on route-19e's base, the patch has 71 cells (was 80), 2 buffers
   (was 11) and no chain.
2. Repair on extracted parasitics may resize in place the base cells on
   setup paths that run through an ECO cell (46 to 54 such cells were
   offered in each round), within the cell limit less a reserve of 40.

Results
-------

===================================== ============ ============ ============
setup, slow corner                    route-19e    eco-6 try 1  eco-6 try 2
===================================== ============ ============ ============
patch cells                           80           71           71
extracted, round 0                    -0.180 ns    -0.181 ns    -0.181 ns
repair on extracted parasitics        +0.056 ns    +0.103 ns    +0.103 ns
extracted, round 1                    -0.126 ns    (stopped)    -0.073 ns
extracted, round 2                    -0.108 ns                 -1.878 ns
cells added / resized (script)        120 / 2                   114 / 3
===================================== ============ ============ ============

- Try 1 stopped with DPL-0033: an inverter sized up at a row's end
  (`_39023_`, `sg13g2_inv_8`) passed the overlap test and failed the
  legalizer's row check. Commit 6e0e719 tests the row too, and repairs
  again with the cells whose size did not fit held (at most four passes).
- Sizes of base cells rarely fit: in try 2 a pass sized up 1 to 5 cells
  and 1 to 4 of them did not fit (the path's first flop among them), and in
  the scratch session 6 of 10. A scratch session on route-19e's ECO layout showed why the
  repair's figures do not survive: it read -0.108 ns to +0.004 ns after
  sizing, and -0.104 ns once the wires' parasitics were read again, since
  the resizer estimates every net that it edits from placement. Commit
  6e0e719 reads the extraction again after each pass on extracted
  parasitics.
- Round 1 of try 2 ended at -0.073 ns (route-19e: -0.126 ns), the gain of
  the patch without the buffer chain.
- Round 2 of try 2 ended at -1.878 ns on 65 endpoints, on the base path
  `u_packer.marked[53]` to `u_packer.marked[51]`: the router had rerouted
  the base net `_19249_` (driver `_43330_`, a nand2 300 um from one of its
  loads) at 0.41 pF of wire against 0.19 pF in the base, and the stage
  handed on its last round. Commit 1e7afcb keeps every extracted round's
  database and hands on the best one.

Scratch trial, not in the repository
------------------------------------

A patch that builds a changed select as one gate after the layout's own
select (select = old select AND term, or OR term), with the patched netlist
proved against the revision at every point before it is written: the proof
passed, but only one select of the 28 changed points took that form. The
length registers' selects differ from the layout's own in 1 of 16,384
simulated patterns, and no revision net and no two-input gate of nets in
the select's cone gave the term, so those selects stay copies of the
revision's cone.
