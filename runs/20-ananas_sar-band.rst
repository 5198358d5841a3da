Run 20: ananas_sar with the configuration registers above each partition and a 140 um band
=========================================================================================

Run 20 builds the top from the RTL of commit b6c99f8 (the configuration
registers copied above each partition) against the partition's tree-stage
views of run 18 (``make route-ananas_sar VIEWS_FROM=cts TOP_THREADS=6``), at
a placement density of 0.35 and with the band 140 um high (flow of commits
75b8df8 and e0b91a0; die 664.1 x 361.0 um as built from the partition's
abstract).

Tree stage
----------

From the tree stage's log (placement estimates, SS):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - partition clk_core insertion in its slow view
     - 276.5 ps
     - 276.5 ps
   * - register trees, mean against the partitions' mean
     - 632 to 641 ps against 632.0 ps
     - 624 to 647 ps against 632.1 ps
   * - pclk tree, mean
     - 623.6 ps
     - 644.5 ps, 20 delay buffers
   * - setup before and after the tree stage's repair
     - -48.0 ps on 7 endpoints after it
     - -29.7 ps before, -1.4 ps on 1 endpoint after it
       (``cfg_src_ip[12]`` into u_channel_3)
   * - hold buffers of the tree stage
     - 1,960
     - 928 (741 endpoints)

Global route
------------

The first attempt, with ten congestion rounds, left 30 gcells over capacity
(at most 2 in one, at the east SRAM of the second pair, x 300 to 303 um);
the route after repair_design's 1,008 buffers then stopped the stage with
GRT-0232, since the stock stage reroutes after its repair without
``-allow_congestion``. With 30 rounds and the flag on that reroute too, the
first route ends with no gcell over capacity after 17 rounds (usage 17.8%;
M2 17%, M3 23%, M6 24%). Against 4,616 (run 17) and 3,042 (run 19) with the
108 um band, the taller band settles the pool's congestion.

The stage's repair_design then took 4,631 s (1,322 buffers on 889 nets),
against 26 minutes in the first attempt. The stage's timing repair found
183 endpoints missing setup at SS, worst -418.9 ps (total -5,959 ps), all in
the pool: ``u_pool/read_data`` registers behind the SRAMs' outputs and the
write data into ``gen_bank[0]``, the westmost SRAM. After about 900 of its
rounds it stood at -266.1 ps on the same 183 endpoints when the session's
time ran out, so this run has no finished global-route stage, no detailed
route and no sign-off. These pool figures rest on the SRAM's typical-only
view and are estimates; the paths were not yet read in detail, and the
tree stage's repair (placement estimates) had left -1.4 ps. Why the repair was
slower is not known: the stage's call that opens the incremental route
passes no round count, so the router's default of 50 rounds governs the
reroutes inside the repair in both attempts, and the two attempts differ in
the first route's result (30 gcells over capacity against none) and in the
machine's other load (the partition's sign-off and a CI run).
