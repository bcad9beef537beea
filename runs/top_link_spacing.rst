Spaced lane links for a lone context (bench-b1 to bench-b3)
===========================================================

The spacing recorded here was removed in 39fe9a4, which gives the lane link
credits instead (runs/lane_link_credits.rst).

A lane that decodes one context has only that context's window, two or
three words, to bridge a run of trace-buffer writes. When the flits of
several reads of the context reached the lane back to back, the input FIFO
filled, every cycle of the trace-buffer port went to writes (the decoder reads
first unless the FIFO is full and a flit arrives), and the window ran low.
The decoder's readiness rule then cost a cycle. No arbitration inside the
lane can cure a long enough run: at 8-byte records the decoder needs half of
the port's cycles, and a run of N flits at one a cycle leaves it at most four
reads (the FIFO's depth) while it consumes N/2 words.

The cure is in the distributor slice (44ca3ae). After eight flits of one
context in a row, a further flit of that context goes only after a cycle
without a flit, so the lane's port keeps every other cycle for the decoder.
A turn that finds no flit is saved, up to three, and spent on a flit
straight after another. The R channel's ready counts one sure beat in four
cycles, not two, for a slice whose flits may be spaced within that bound.

Runs on the block testbench (Verilator, ``+test=single`` unless named, the
phases that the single run now holds):

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - ``top_burst`` worst window
     - ``top_burst_eight`` worst window
     - ``workload`` figure
   * - bench-b1
     - before the spacing (0f70d75)
     - 947 (fail)
     - 1,000
     - 3,958
   * - bench-b2
     - spacing without saved turns
     - 1,000
     - 998 (fail)
     - 3,958
   * - bench-b3
     - 44ca3ae
     - 1,000
     - 1,000
     - 3,955

The workload figures are those of sign-off's bench group (its seed). Over six
other seeds the workload run averaged 3,942 both before the change and on
44ca3ae (3,898 to 3,958 and 3,918 to 3,958). A first version that spaced every
flit of every lane gave 3,727, and one that took a single sure beat for every
slice, spaced or not, 3,835 at the sign-off seed; both were dropped.

bench-b2 showed why the saved turns are needed: at 8-byte records the spaced
link carries exactly what the context consumes, so a turn lost to an empty
slice is never made good, and the context presented 998 records in its worst
window. A bucket that let flits through while the lane's frees left port
cycles (one slot a cycle, one taken per flit and per freed word, up to eight)
was also tried: it took the port to full use, gave 943 in ``top_burst`` and
3,810 to 3,958 in the workload, and was dropped.

What still misses is tabled in tb/README.rst (What is not checked): with the
memory holding a lone context's beats for 48 cycles in every 300, 7-byte
records give 953 and 8-byte records 824, and 1- to 11-byte records with holds
of 96 cycles 876. A spaced link makes up a hold at 7 bytes only at about one
byte a cycle. The cure would be flow control from the lane's input FIFO to
the slice, a new lane port, which needs both levels laid out again and was
not built.
