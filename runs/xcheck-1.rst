xcheck-1: first four-state simulation
=====================================

Commit a8d725f, `make check-xprop` (Icarus Verilog 13, every input
at X but the clocks, each reset at its minimum length, then each reset alone
in mid-run).

The RTL did not build in Icarus::

    rtl/btu_capture.sv:360: syntax error
    rtl/btu_capture.sv:359: error: Syntax error in continuous assignment

Icarus reads neither struct literals with field names nor a variable index
into a packed array followed by a part select. The capture queue entries now
use positional literals, and the compressor and prefetch take the low bits
by a cast.

With those three lines changed, no control output (`fs_tvalid`, `fs_tlast`,
`reg_ack`, `scan_out`) was ever unknown in 5,662 checks, but no frame word
reached the stream: the packer's `active_buffer` had no reset and its next
value is computed from itself, so it stayed X. A two-state start hides this
(Verilator gives it 0 or 1). It now resets to 0.

After the fix::

    PASS btu control outputs known after every reset, 5662 checks, 38 stream words

The bad case (`make check-xprop-bad`, `reg_req` left at X after reset)
fails on an unknown `reg_ack`, as it should. All twelve bench runs pass
after the change.
