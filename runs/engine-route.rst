Engine detailed route and bank pin access
=========================================

The first detailed routes of the engine stopped in the router's first pass
on nets into the banks:

::

   [ERROR DRT-0255] Maze Route cannot find path of net bank_write_data\[192\] in worker of routeBox ( 7980 15960 ) ( 11970 19950 ).
   [WARNING DRT-0418] Term banks\[0\].ram.macro/wdata_in[0] has no pins on routing grid

Every bank pin is a 24 by 24 nm square on M4 at the bank's edge, and all
840 of them were off the routing grid. Only banks 0 and 3 failed, in two
runs each. The failing banks were the two whose pin squares had an M5 track
running through them (8.892 um for bank 0, 53.964 um for bank 3, with the
kit's M5 tracks at 12 nm plus a multiple of 48 nm). Banks 1 and 2 had their
pins between two tracks. Moving the M5 straps 2 um away from the pin edges
changed nothing, so the straps were not the cause.

Fix
---

- Bank 0 moved 24 nm east and bank 3 24 nm west, so that every pin square
  lies between two M5 tracks. Both failures went away.
- The bank row moved from 7.560 to 7.584 um, so that every data, address and
  enable pin is centred on an M4 track (12 nm plus a multiple of 48 nm).
  With the row at 7.575 um the pins sat 0.8 of a track off, and the first
  pass left 5,175 markers, mostly M4 and M5 pin access: 648 rect-only and
  404 spacing on M4, and 842 end-of-line keep-out on M5. With the pins on
  track the first pass left 1,874, almost all on M2 and M3.
- The same rules place the top's memories and engines: each memory's pins
  on M4 tracks and between M5 tracks, and each engine's corner on the 48 nm
  M5 grid, so that its pins meet the top's M5 tracks.

.. list-table::
   :header-rows: 1

   * - bank row
     - first-pass markers
     - worst layers
   * - 7.560 um, banks 0 and 3 on an M5 track
     - stopped (DRT-0255)
     -
   * - 7.575 um, every bank between M5 tracks
     - 5,175
     - M4 and M5 (pin access)
   * - 7.584 um, pins on M4 tracks
     - 1,874
     - M2 and M3

Result
------

The route converged to no markers in 20 minutes on four threads. Its first
full sign-off run missed two items, both fixed upstream of routing:

::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: word_valid
   fail hold/shift/FF: -0.002166 ns (at least 0), scan_in[0] to drain_data[0]_reg/SI

- Setup repair had taken out the buffer behind ``word_valid``. Every port
  now gets a buffer after placement, and setup repair never removes buffers.
- The hold margin of the global route's repair went from 5 to 10 ps.

A post-route ECO stage (repair on the extracted layout, incremental global
route and detailed route) was tried for the hold miss first. Its detailed
route left 251,217 markers after the first pass and was stopped, so the
stage was taken out; the flow has no ECO stage yet.

The second run gave SIGNOFF PASS for gf_engine (27 checks passed, six not
applicable), with setup slack +7.7 ps and hold slack +10.2 ps over every
mode and corner, 33.3 mW, and static drop within the engine's 1.0% share.
Its figures are in runs/signoff.csv.
