route-18: repair after the antenna repair (stopped twice)
==========================================================

Route-17's global route met setup after its second repair round (+0.098 ns)
and read -0.402 ns after the antenna repair that follows the rounds, which
inserted 349 jumpers and 46 diodes:

    clk_core/max slow        0.098      0.000          0    (repair round 2)
    clk_core/max slow       -0.402     -0.718          2    (after antenna repair)

The worst path ran from `u_packer.state[1]` to `u_packer.marked[59]`, and
the pins over the flow's slew target went from 19 to 42. Nothing repairs
timing between the antenna repair and the detailed route, so two ways of
repairing what it costs were tried on route-17's placed and clock-tree
database (commit 0b16556 through the tree), at 8 threads.

================================ ======== ============================================
attempt                          commit   result
================================ ======== ============================================
a repair round after the antenna 5efbde7  stopped on its first command,
repair, inside an incremental             `repair_design`, with EST-0104
global route                              (inconsistent parasitics state)
diodes only, on the first global 18717be  stopped in the antenna repair with
route, ahead of the repair rounds         DPL-0036 on `u_fifo_dsp_wr.u_sram.u_macro`
                                          (816 diodes inserted): the repair
                                          legalizes its diodes while
                                          route_over_macros declares the SRAM
                                          master a core cell
================================ ======== ============================================

Neither reached a timing figure. Commit 7f441c3 returns the route stage to
that of commit 0b16556. Route-17's block went on to its detailed route, and
its figures after extraction are in its own record.
