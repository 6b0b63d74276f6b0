.. ============================================================================
.. interface.rst
.. Ports, registers and ordering rules of Grosgrain-SFB
.. ============================================================================

==============================
Grosgrain-SFB interface
==============================

1 Partition ports
=================

The partition ``sfb_partition`` has the following ports. All are sampled or
driven on the rising edge of ``core_clk``. Multi-lane fields hold lane ``i``
in slice ``i``.

====================  =====  ====  ==========================================================
Port                  Dir    Bits  Meaning
====================  =====  ====  ==========================================================
``core_clk``          in     1     core clock, 943 ps
``core_rst_n``        in     1     core reset, active low, asynchronous assertion
``req_valid``         in     1     quad offered
``req_ready``         out    1     quad accepted when both are high; a register output
``req_tag``           in     8     returned with the completion token
``req_map``           in     3     feedback map index
``req_lane_mask``     in     4     lanes that take part
``req_u``             in     80    4 x 20, 12.8 region units
``req_v``             in     80    4 x 20, 12.8 region units
``req_lod``           in     32    4 x 8, 4.4
``req_aniso``         in     16    4 x 4, taps minus one
``req_axis_u``        in     48    4 x 12, signed 4.8 step between taps
``req_axis_v``        in     48    4 x 12, signed 4.8 step between taps
``cpl_valid``         out    1     one pulse per quad, in acceptance order
``cpl_tag``           out    8     the quad's tag
``evict_valid``       out    1     line offered to the top; a register output
``evict_ready``       in     1     line taken when both are high
``evict_line``        out    25    ``{map, y, x}``
``evict_data``        out    64    four 16-bit mip masks
``flush_req``         in     1     level; held high until ``flush_done`` is seen
``flush_done``        out    1     high from flush completion until ``flush_req`` falls
``cfg_region_log2``   in     32    8 x 4, region size of each map as a power of two
``cfg_valid``         in     1     core descriptor copy is complete and stable
``scan_en``           in     1     scan shift enable
``scan_in``           in     4     scan chain inputs
``scan_out``          out    4     scan chain outputs
====================  =====  ====  ==========================================================

``cfg_region_log2`` may change only while ``cfg_valid`` is low or while no
quad of the map is in the partition.

In ``sfb_top`` each partition's eviction bus ends at a relay in the
partition's own channel (design specification, section 5.1). ``evict_ready``
is then decoded from the relay's registers, high while the relay holds one of
its four credits, and it never depends on ``evict_valid``. It is low while the
relay is in core reset and rises when the first credit arrives after it.
While ``l2_ready`` is low it can stay low for any number of cycles.

2 Top ports
===========

The top ``sfb_top`` brings out each partition's request and completion ports
as flat packed vectors, partition ``k`` in slice ``k``. The following table
gives the ports.

==================  =====  ======  ========================================================
Port                Dir    Bits    Meaning
==================  =====  ======  ========================================================
``core_clk``        in     1       core clock
``core_rst_n``      in     1       core reset
``apb_clk``         in     1       APB clock, 5 ns, asynchronous
``apb_rst_n``       in     1       APB reset
``req_valid``       in     8       per partition
``req_ready``       out    8       per partition
``req_tag``         in     64      8 x 8
``req_map``         in     24      8 x 3
``req_lane_mask``   in     32      8 x 4
``req_u``           in     640     8 x 80
``req_v``           in     640     8 x 80
``req_lod``         in     256     8 x 32
``req_aniso``       in     128     8 x 16
``req_axis_u``      in     384     8 x 48
``req_axis_v``      in     384     8 x 48
``cpl_valid``       out    8       per partition
``cpl_tag``         out    64      8 x 8
``l2_valid``        out    1       atomic-OR write offered
``l2_ready``        in     1       write taken when both are high
``l2_addr``         out    37      64-bit word address
``l2_data``         out    64      OR mask
``apb_psel``        in     1       APB3
``apb_penable``     in     1
``apb_pwrite``      in     1
``apb_paddr``       in     12      byte address
``apb_pwdata``      in     32
``apb_prdata``      out    32
``apb_pready``      out    1
``apb_pslverr``     out    1
``scan_en``         in     1       scan shift enable
``scan_in``         in     34      chains 0 to 31 are the partitions' (4k to 4k+3), 32 and 33 the top's
``scan_out``        out    34
==================  =====  ======  ========================================================

3 Registers
===========

The registers are 32 bits wide at word addresses. Map ``m`` (0 to 7) has four
registers at ``0x10 * m``. The following table gives the map.

===============  ===========  ======  =========================================================
Register         Offset       Access  Fields (reset 0)
===============  ===========  ======  =========================================================
``MAP_BASE_LO``  0x10m + 0x0  RW      [31:0] base, 64-bit words, bits 31:0
``MAP_BASE_HI``  0x10m + 0x4  RW      [4:0] base bits 36:32
``MAP_SIZE``     0x10m + 0x8  RW      [11:0] width in lines (0 to 2048), [27:16] height
``MAP_CTRL``     0x10m + 0xC  RW      [11:0] pitch in words, [19:16] region_log2, [31] enable
``CONTROL``      0x080        W       [0] flush: writing 1 starts a flush; reads 0
``STATUS``       0x084        R       [0] flush_busy, [1] flush_done, [2] flush_aborted,
                                      [3] core_ready
``DROP_COUNT``   0x088        R       [31:0] lines dropped at the L2 stage since core reset,
                                      as of the end of the last flush
===============  ===========  ======  =========================================================

Unlisted bits read 0 and ignore writes. An access to an unlisted address
completes with ``apb_pslverr`` = 1 and changes nothing. Writes to ``STATUS``
and ``DROP_COUNT`` complete without error and change nothing. A read never
waits. A write completes in its first access cycle, except an accepted write
of ``MAP_CTRL`` while the core is out of reset, which waits until the core has
copied the map.

``STATUS.core_ready`` is the APB domain's view of ``cfg_valid``.
``flush_busy`` is set by a flush request and cleared at its end.
``flush_done`` and ``flush_aborted`` are cleared when a flush starts. A flush
request while a flush is busy is ignored, and one while the core is in reset is
reported at once as aborted.

A core reset leaves ``DROP_COUNT`` unchanged and an APB reset clears it, until
the next flush requested through ``CONTROL`` ends.

4 Where requests meet
=====================

The following table gives the outcome wherever two requests meet on one
address or resource.

==================================================  ==================================================================
Case                                                Outcome
==================================================  ==================================================================
Two lanes of one quad on one line                   one update, the OR of their line masks, when
                                                    they meet in one Line split cycle; else one
                                                    update per cycle, in order
Two updates of one Line split cycle in one bank     issued one per cycle, in lane order and a lane's lines in raster
                                                    order (a merged update in the place of its first lane)
Two quads in a row on one line                      two updates to one way, in order; the second sees the first
Two updates in a row to one set, miss after miss    the second sees the first's tag write through the bypass; each
                                                    takes a different way unless the first's way is least used
Update to the slot the update ahead writes          line read forwarded; the written line is the OR of both
Miss whose victim the update ahead just wrote       the victim carries the update ahead's bits
Eight partitions evict at once                      round robin, one line per cycle; order among partitions is free
Two evictions of one line at the buffer             merged by OR unless the entry is being written out; then a new entry
Line arriving while its entry waits for             new entry; both writes reach the L2, order of the two is free
``l2_ready``
``MAP_CTRL`` write during traffic                   copy after the handshake; lines already past the first L2
                                                    address stage (at most two besides the line on the port) keep
                                                    the old copy, and quads already merged use the new one at the
                                                    L2 stage, which is why a map is flushed first
Write to an enabled map                             ``apb_pslverr``; nothing changes (disable excepted, section 3)
APB write while the core is in reset                completes at once; the core copies all maps when its reset ends
Flush during traffic                                quads accepted before the request complete and reach the L2;
                                                    ``req_ready`` is low until ``flush_req`` falls
Flush while a flush is busy                         ignored
Core reset during a flush                           flush cancelled; ``flush_aborted`` set, never ``flush_done``
APB reset during traffic                            maps disabled, the core flushes and drops every cached line
                                                    not past the first L2 address stage (design specification,
                                                    section 6.3)
==================================================  ==================================================================
