Design review
=============

The plan was reviewed before any RTL by reviewers who had no part in it. They
worked concrete cases through it and reported only faults that they could
show. A second review of the plan added R11 to R15, and a review of the
released RTL and constraints at their ports added R16 to R19. Each row gives the failing
case, its severity, the fix now in the plan and the specification, and the test
or run that covers it. The bench runs are those of ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A CTU start cleared both maps before the old CTU's data had arrived.
       When a CTU's only template-matched CU is its first, the rest of that
       CTU's reconstruction set bits in the next CTU's map, and a later CU
       read stale samples. A CTU without template-matched CUs let its load
       land in the next CTU's map.
     - high
     - Each stream keeps its own CTU count. The written map clears on
       ``recon_first`` and the line-buffer map at the first word after
       ``lb_last``. Those streams enter CTU n+1 only after CTU start n+1 and
       the last fetch of CTU n. A CU reads a map only when the map's count is
       its CTU. The corner CU needs no bank block and never waits for
       ``recon_first``.
     - run ``ctu``: a CTU whose only template-matched CU is first, a CTU with
       none, the corner CU at CTU start
   * - R2
     - A 4x4 CU on the CTU's top edge read nine single-port line-buffer
       words for its reference lines, and re-read the template from a line
       buffer for every candidate pair. Its first prediction came 1 to 9
       cycles late, and the next CTU's load could overwrite a template still
       being scored.
     - high
     - The template is read once into a double-buffered template store that
       feeds both SATD engines. Each edge's outer line and its inner lines are
       in different line buffers, read in the same cycles, reference lines
       first.
     - run ``latency`` over interior, top-edge, left-edge and corner 4x4 CUs
       (``FIGURE latency4_cycles``)
   * - R3
     - Non-square CUs read past the reference line. A 4x8 CU with mode 66
       reads ``ref[11..13]`` where a line of 2W ends at 10, because wide-angle
       remapping was dropped.
     - high
     - Every reference line holds the corner and the next w + h + 2 samples,
       and the line buffers reach ``x = 183``.
     - model checks and run ``shapes``: every shape 4x4 to 32x32 with modes
       2, 18, 34, 50 and 66
   * - R4
     - The filter table's clock gate was off during reset, so its registers
       never saw a reset edge. They stayed unknown after power-up and kept a
       loaded table after a reset that should restore fG.
     - high
     - The reset is ORed into every clock gate's enable, and the minimum reset
       length counts the reset tree.
     - run ``reset_table``: a load, a reset, then CUs checked against fG
   * - R5
     - The handshake outputs stayed high for two or three edges after
       ``rst_n`` fell, behind three levels of reset registers, so beats were
       taken and predictions sent while the logic was being reset.
     - medium
     - A port gate closes the four handshake outputs before the reset tree's
       last level asserts (revised by R15).
     - run ``reset_mid``: no handshake from the fourth edge after ``rst_n``
       falls, and an access in the first cycle after reset
   * - R6
     - The macro row did not fit: with each 256x32 abutting its 256x128, every
       bank had pins on both sides, 157 um in a west part of 141 um.
     - high
     - Like macros back to back, the small ones stacked, R0 and MY
       alternating: 100.3 um of macros and four 8 um channels. The west part
       must be at least 133 um wide.
     - floorplan stage and the CI floorplan check
   * - R7
     - The fetch estimate left out its own storage, about 10,000 flops for
       the reference lines and the template store, double-buffered.
     - medium
     - Estimates and outline revised to about 60,000 cells at eight lanes.
       ``LANES`` is set from the first synthesis.
     - first synthesis, cell count by unit in runs/
   * - R8
     - Ten lanes missed 832/LANES, because a 16x16 template of 144 samples
       takes 14.4 cycles a candidate. At twelve lanes the 8-sample output
       throttled the CU phase through a 16-beat FIFO.
     - medium
     - ``LANES`` is 6, 8 or 12, and the output FIFO holds 24 beats.
     - run ``workload`` (``FIGURE cu16_cycles``)
   * - R9
     - An interior 4x4 fetch puts five of its block reads in one bank, so its
       data is registered at cycle 6, not 5.
     - low
     - Latency budget corrected. Three cycles of margin remain.
     - run ``latency``
   * - R10
     - The ``desc_ready`` budget of 420 ps inside looked too small once the
       clock insertion delay is charged.
     - none
     - No fault. The budgets count from the mean clock arrival, so the
       insertion is not charged. The port registers must sit within 30 ps of
       the mean. The release layout holds them within 43.3 ps at SS, a miss
       (run p13_eco_fix2).
     - signoff's ``clocks`` and ``sdc`` checks at every corner
   * - R11
     - A 4x4 CU at ``y0 = 4`` has its reference row -5 in the CTU's row -1,
       stored one word a column in ``u_lb_b``. Its 19 samples take 19 reads,
       and the first prediction comes about 11 cycles past the limit. The same
       holds for ``x0 = 4``. The latency table covered only 0 and 8 or more.
     - high
     - Row -1 is also stored four samples a word in ``u_lb_a``, and column -1
       in ``u_lb_b``. Such CUs read their outer line there.
     - run ``latency`` with CUs at ``x0 = 4`` and ``y0 = 4``
   * - R12
     - The cost was undefined where the template lies outside the picture:
       missing blocks could be left out or scored against substituted
       samples, and the two readings pick different candidates.
     - high
     - A template block outside the picture is neither predicted nor added.
       With no template every cost is 0, so candidate 0 is sent alone.
     - run ``cands``: CUs on the picture's top and left edges and its corner
   * - R13
     - A CTU with no neighbour above or left has nothing to load, so no
       ``lb_last`` arrives. The next CTU's load then counts as this one's, and a
       left-edge CU of the next CTU waits on a load that needs its own output.
     - high
     - Every CTU has exactly one load, and one without neighbours sends a
       single placeholder word with ``lb_last``.
     - run ``ctu``: the first CTU of two consecutive pictures
   * - R14
     - Nothing held the descriptor stream back. With reconstruction late and
       no template-matched CUs in CTUs 1 to 3, CTU starts ran four ahead, the
       two-bit count wrapped, and a CU of CTU 4 read CTU 0's samples.
     - high
     - A CTU start waits until the reconstruction and line-buffer counts have
       reached the descriptor count, so no count runs more than one CTU ahead.
     - run ``ctu``: five CTUs without template-matched CUs while the
       reconstruction stream is delayed
   * - R15
     - The port gate of R5 was the synchronizer's asynchronously cleared
       output, so the handshake outputs fell between clock edges, inside the
       neighbours' setup window.
     - medium
     - The gate is a clocked register behind a two-stage synchronization of
       ``rst_n``. It closes before the reset tree's last level asserts and
       opens after it releases.
     - run ``reset_mid``, and the handshake outputs are timed as register
       outputs at every corner
   * - R16
     - A 4x4 CU whose reference lines need substitution (at the edge of the
       stored lines or of the picture, a short ``right_units`` or
       ``below_units``, ``top_rows`` or ``left_cols`` of 1) reached the
       datapath only at the end of its fetch. At eight lanes (0, 124) with
       full availability took 55 cycles and the corner with ``below_units`` 0
       took 58, against 50.
     - high
     - The template pair is filled as soon as its reads are written, and the
       job is raised early also when a fill is needed. ``u_lb_b`` reads the
       template corner after the column words.
     - run ``latency``: all 1,024 positions with codes that cut the lines
       short
   * - R17
     - The reconstruction port took a block only every other cycle, because
       its registered ready could not know whether the next block carried
       ``recon_first``.
     - medium
     - A first block is taken like any other and waits at the head of the
       port's queue. ``R`` counts at the write.
     - run ``latency``: ``FIGURE recon_blocks_per_cycle``
   * - R18
     - ``desc_valid``, ``recon_valid`` and ``lb_valid`` passed through the
       handshake and decode logic before their first register, so the port
       budget held more than a wire and a buffer.
     - medium
     - Every input of the three streams is captured by a register with
       nothing in front of it, and the decode follows that register.
     - ``make check-port-registers``
   * - R19
     - ``scan_en`` was held by case analysis in both modes, so its tree to
       the scan flops and clock gates was never timed.
     - medium
     - The shift SDC leaves ``scan_en`` free, timed from its port budget.
     - ``make check-scan-enable``, and signoff's ``slack`` in mode ``shift``
