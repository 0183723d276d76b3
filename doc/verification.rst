Verification
============

The top-level testbench ``tb/frl_cluster_tb.sv`` drives the four input links
at 4 x 12 Gbps, configures the cluster through the ring, and checks every
output lane against vectors from the reference model. It runs in Verilator
and in the four-state simulator. The partition is tested where it stands.

Reference model
---------------

``model/frl_model.py`` implements the specification: the scrambler, lane
coding, RS(255,251) encoding and the decoding rule, superblock framing,
packets, the legal-pair table and ring frames. ``tests/gen_cases.py`` uses
it to write every file in ``tests/cases``. The files are generated and
committed, and CI regenerates them and compares.

Vector files
------------

Each file holds one hexadecimal record a line, for ``$readmemh``. A profile
names one traffic pattern, and the same profile serves several runs.

================================  ==========  =====================================================
file                              record      content
================================  ==========  =====================================================
``traffic_P_lK.hex``              64 bits     payload groups of link ``K``, 502 a superblock, in order
``video_P_lK.hex``                68 bits     expected video groups: ``[65]`` first video group of a
                                              superblock, ``[64]`` line end, ``[63:0]`` data
``island_P_lK.hex``               64 bits     expected data-island groups, 8 a packet
``errors_P_lK.hex``               48 bits     injected errors: ``[47:36]`` superblock, ``[35:32]`` block,
                                              ``[31:16]`` block position, ``[15:0]`` XOR mask of the character
``blocks_P_lK.hex``               20 bits     outcome of each flagged block: ``[19:8]`` superblock,
                                              ``[7:4]`` block, ``[0]`` unrepaired
``golden_lK.hex``                 72 bits     the first two superblocks of ``traffic_golden_lK`` coded as
                                              link words, start word first
``counts_P.hex``                  32 bits     per link: superblocks, video groups, islands, line ends,
                                              repaired and unrepaired blocks
================================  ==========  =====================================================

An error mask is applied to the character before scrambling, so the same
positions are hit whatever the scrambler state. Expected video and island
files already hold what the cluster must deliver for the injected errors:
repaired blocks give the sent data, unrepaired ones what was received.
