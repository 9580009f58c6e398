Runs
====

Every run that decided something, with its figures at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold. WNS and TNS are in ps. Hold is the worst hold slack in ps. Overflow is the global router's final overflow in tracks, and DRC the detailed router's violation count. Area is the cell area in um2, without macros and without the partitions at the top. Figures on a path through an SRAM macro rest on its typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 12 11 12 16 8 8 8 8 6 11

   * - Run
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - synth-1
     - 5a21a6a
     - every level
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - slice 2,235.4; merge 2,347.8; top 320.9
   * - place-1
     - 5a21a6a
     - gsoa_slice
     - placement
     - -9.6
     - -9.6
     - 
     - 
     - 
     - 1,646.2
   * - place-1
     - 5a21a6a
     - gsoa_merge
     - placement
     - -44.6
     - -1,007.5
     - 
     - 
     - 
     - 2,782.0
   * - place-1
     - 5a21a6a
     - gsoa
     - placement
     - -129.8
     - -339.5
     - 
     - 
     - 
     - 785.4
   * - merge-2
     - 06bd953
     - gsoa_merge
     - placement
     - +20.7
     - 0
     - +13.7 (ideal clocks)
     - 
     - 
     - 
   * - pass-1
     - 0e9b73d
     - gsoa_slice
     - placement
     - +47.9
     - 0
     - 
     - 
     - 
     - 1,640.1
   * - pass-1
     - 0e9b73d
     - gsoa_slice
     - sign-off
     - +5.4
     - 0
     - +8.6
     - 0
     - 0
     - 1,758.2
   * - pass-1
     - 0e9b73d
     - gsoa_merge
     - placement
     - +15.9
     - 0
     - 
     - 
     - 
     - 2,723.1
   * - pass-1
     - 0e9b73d
     - gsoa_merge
     - sign-off
     - +14.5
     - 0
     - +5.6
     - 0
     - 0
     - 2,806.0
   * - pass-1
     - 0e9b73d
     - gsoa
     - placement
     - +23.4
     - 0
     - 
     - 
     - 
     - 793.6
   * - pass-1
     - 0e9b73d
     - gsoa
     - sign-off
     - +23.1
     - 0
     - +7.7
     - 0
     - 0
     - 871.0
   * - grid-2
     - 797ecbd
     - gsoa
     - sign-off
     - +18.4
     - 0
     - +8.1
     - 0
     - 0
     - 874.6
   * - pass-2
     - 6f189d9
     - gsoa_slice
     - sign-off
     - +5.4
     - 0
     - +8.6
     - 0
     - 0
     - 1,758.2
   * - pass-2
     - 6f189d9
     - gsoa_merge
     - sign-off
     - +14.5
     - 0
     - +5.6
     - 0
     - 0
     - 2,806.0
   * - pass-2
     - 6f189d9
     - gsoa
     - sign-off
     - +18.4
     - 0
     - +8.1
     - 0
     - 0
     - 874.6
   * - eco-1
     - 78f7609
     - gsoa_merge_eco_a
     - sign-off
     - +5.7
     - 0
     - +5.0
     - 0
     - 0
     - 2,806.5
   * - eco-1
     - 78f7609
     - gsoa_slice_eco_b
     - sign-off
     - +5.0
     - 0
     - +8.6
     - 0
     - 0
     - 1,760.0
   * - eco-1
     - 78f7609
     - gsoa (eco_a)
     - sign-off
     - +9.2
     - 0
     - +8.1
     - 0
     - 0
     - 874.6
   * - eco-1
     - 78f7609
     - gsoa (eco_b)
     - sign-off
     - +18.4
     - 0
     - +8.1
     - 0
     - 0
     - 874.6
   * - outline-1
     - trial
     - gsoa_merge
     - global route, macro at x = 74 um
     - 
     - 
     - 
     - 27
     - 
     - 
   * - outline-1
     - trial
     - gsoa_merge
     - detailed route, macro at x = 74 um, soft blockage below it
     - 
     - 
     - 
     - 0
     - 85 (stopped)
     - 
   * - outline-2
     - trial
     - gsoa_merge
     - global route, macro over the channel
     - 
     - 
     - 
     - 2,350
     - 
     - 
   * - outline-3
     - trial
     - gsoa_slice
     - routed and repaired, ``tri_ready`` at the west end
     - -2.7
     - -23.0
     - +9.5
     - 0
     - 0
     - 1,751.6
   * - outline-4
     - aa99681
     - gsoa_slice
     - sign-off
     - +26.3
     - 0
     - +8.9
     - 0
     - 0
     - 1,773.0
   * - outline-4
     - aa99681
     - gsoa_merge
     - sign-off
     - +12.1
     - 0
     - +7.0
     - 0
     - 0
     - 2,786.5
   * - outline-4
     - aa99681
     - gsoa
     - sign-off
     - +22.4
     - 0
     - +11.3
     - 0
     - 0
     - 785.2
   * - eco-2
     - c7f2fb1
     - gsoa_merge_eco_a
     - sign-off
     - +11.9
     - 0
     - +7.0
     - 0
     - 0
     - 2,788.8
   * - eco-2
     - c7f2fb1
     - gsoa_slice_eco_b
     - sign-off
     - +26.3
     - 0
     - +8.8
     - 0
     - 0
     - 1,774.7
   * - eco-2
     - c7f2fb1
     - gsoa (eco_a)
     - sign-off
     - +16.3
     - 0
     - +11.3
     - 0
     - 0
     - 785.2
   * - eco-2
     - c7f2fb1
     - gsoa (eco_b)
     - sign-off
     - +22.4
     - 0
     - +11.3
     - 0
     - 0
     - 785.2
   * - release-1.0
     - 8667144
     - gsoa_slice
     - sign-off
     - +26.3
     - 0
     - +8.9
     - 0
     - 0
     - 1,773.0
   * - release-1.0
     - 8667144
     - gsoa_merge
     - sign-off
     - +12.1
     - 0
     - +7.0
     - 0
     - 0
     - 2,786.5
   * - release-1.0
     - 8667144
     - gsoa
     - sign-off
     - +22.4
     - 0
     - +11.3
     - 0
     - 0
     - 785.2
   * - release-1.0
     - 8667144
     - gsoa_merge_eco_a
     - sign-off
     - +11.9
     - 0
     - +7.0
     - 0
     - 0
     - 2,788.8
   * - release-1.0
     - 8667144
     - gsoa_slice_eco_b
     - sign-off
     - +26.3
     - 0
     - +8.8
     - 0
     - 0
     - 1,774.7
   * - release-1.0
     - 8667144
     - gsoa (eco_a)
     - sign-off
     - +16.3
     - 0
     - +11.3
     - 0
     - 0
     - 785.2
   * - release-1.0
     - 8667144
     - gsoa (eco_b)
     - sign-off
     - +22.4
     - 0
     - +11.3
     - 0
     - 0
     - 785.2
   * - spares-1
     - eecfa4b
     - gsoa_slice
     - sign-off
     - +21.3
     - 0
     - +8.3
     - 0
     - 0
     - 1,803.3
   * - spares-1
     - eecfa4b
     - gsoa_merge
     - sign-off
     - +5.0
     - 0
     - +5.4
     - 0
     - 0
     - 2,808.2
   * - spares-1
     - eecfa4b
     - gsoa
     - sign-off (record, levels fail)
     - +17.4
     - 0
     - +9.5
     - 0
     - 0
     - 854.7
   * - eco-3
     - c3c6c19
     - gsoa_merge (eco_a)
     - sign-off (equiv fails)
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-4
     - 128e02a
     - gsoa_merge (eco_a)
     - sign-off
     - +5.4
     - 0
     - +5.4
     - 0
     - 0
     - 2,809.2
   * - eco-4
     - 128e02a
     - gsoa (eco_a)
     - sign-off (record, levels, power, ir fail)
     - +9.1
     - 0
     - +9.5
     - 0
     - 0
     - 854.7
   * - metal-a1
     - 
     - gsoa_slice (eco_b)
     - sign-off (slack only)
     - -29.1
     - 
     - +8.3
     - 
     - 
     - 
   * - metal-a2
     - 
     - gsoa_slice (eco_b)
     - sign-off (slack only)
     - -30.1
     - 
     - +8.3
     - 
     - 
     - 
   * - metal-a3
     - 4ae21c1
     - gsoa_slice (eco_b)
     - sign-off
     - +18.4
     - 0
     - +8.3
     - 0
     - 0
     - 1,803.3
   * - release-1.1-rc1
     - 4ae21c1
     - gsoa_slice
     - sign-off
     - +21.3
     - 0
     - +8.3
     - 0
     - 0
     - 1,803.3
   * - release-1.1-rc1
     - 4ae21c1
     - gsoa_merge
     - sign-off
     - +5.0
     - 0
     - +5.4
     - 0
     - 0
     - 2,808.2
   * - release-1.1-rc1
     - 4ae21c1
     - gsoa
     - sign-off
     - +17.4
     - 0
     - +9.5
     - 0
     - 0
     - 854.7
   * - release-1.1-rc1
     - 4ae21c1
     - gsoa_merge (eco_a)
     - sign-off
     - +5.4
     - 0
     - +5.4
     - 0
     - 0
     - 2,809.2
   * - release-1.1-rc1
     - 4ae21c1
     - gsoa (eco_a)
     - sign-off
     - +9.1
     - 0
     - +9.5
     - 0
     - 0
     - 854.7
   * - release-1.1-rc1
     - 4ae21c1
     - gsoa_slice (eco_b)
     - sign-off
     - +18.4
     - 0
     - +8.3
     - 0
     - 0
     - 1,803.3
   * - release-1.1-rc1
     - 4ae21c1
     - gsoa (eco_b)
     - sign-off
     - +17.4
     - 0
     - +9.5
     - 0
     - 0
     - 854.7
   * - release-1.1
     - cdbbde6
     - gsoa_slice
     - sign-off
     - +21.3
     - 0
     - +8.3
     - 0
     - 0
     - 1,803.3
   * - release-1.1
     - cdbbde6
     - gsoa_merge
     - sign-off
     - +5.0
     - 0
     - +5.4
     - 0
     - 0
     - 2,808.2
   * - release-1.1
     - cdbbde6
     - gsoa
     - sign-off
     - +17.4
     - 0
     - +9.5
     - 0
     - 0
     - 854.7
   * - release-1.1
     - cdbbde6
     - gsoa_merge (eco_a)
     - sign-off
     - +5.4
     - 0
     - +5.4
     - 0
     - 0
     - 2,809.2
   * - release-1.1
     - cdbbde6
     - gsoa (eco_a)
     - sign-off
     - +9.1
     - 0
     - +9.5
     - 0
     - 0
     - 854.7
   * - release-1.1
     - cdbbde6
     - gsoa_slice (eco_b)
     - sign-off
     - +18.4
     - 0
     - +8.3
     - 0
     - 0
     - 1,803.3
   * - release-1.1
     - cdbbde6
     - gsoa (eco_b)
     - sign-off
     - +17.4
     - 0
     - +9.5
     - 0
     - 0
     - 854.7
   * - power-1.1
     - 5e80d50
     - gsoa_slice
     - sign-off
     - +21.3
     - 0
     - +8.3
     - 0
     - 0
     - 1,803.3
   * - power-1.1
     - 5e80d50
     - gsoa_merge
     - sign-off
     - +5.0
     - 0
     - +5.4
     - 0
     - 0
     - 2,808.2
   * - power-1.1
     - 5e80d50
     - gsoa
     - sign-off
     - +17.4
     - 0
     - +9.5
     - 0
     - 0
     - 854.7
   * - gates-1
     - db74298
     - gsoa_slice
     - sign-off
     - +5.3
     - 0
     - +10.2
     - 0
     - 0
     - 1,844.7
   * - gates-1
     - db74298
     - gsoa_merge
     - sign-off
     - +9.7
     - 0
     - +7.0
     - 0
     - 0
     - 2,824.0
   * - gates-1
     - db74298
     - gsoa
     - sign-off
     - +18.3
     - 0
     - +8.9
     - 0
     - 0
     - 815.4
   * - eco-5
     - a0609da
     - gsoa_merge (eco_a)
     - sign-off
     - +9.6
     - 0
     - +7.0
     - 0
     - 0
     - 2,826.0
   * - eco-5
     - 5330775
     - gsoa_slice (eco_b)
     - sign-off
     - +5.3
     - 0
     - +10.2
     - 0
     - 0
     - 1,844.7
   * - eco-5
     - a0609da
     - gsoa (eco_a)
     - sign-off
     - +12.0
     - 0
     - +8.9
     - 0
     - 0
     - 815.4
   * - eco-5
     - 5330775
     - gsoa (eco_b)
     - sign-off
     - +18.3
     - 0
     - +8.9
     - 0
     - 0
     - 815.4
   * - release-1.2-rc3
     - 53f056d
     - gsoa_slice
     - sign-off
     - +22.1
     - 0
     - +10.6
     - 0
     - 0
     - 1,855.0
   * - release-1.2-rc3
     - 53f056d
     - gsoa_merge
     - sign-off
     - +17.0
     - 0
     - +5.5
     - 0
     - 0
     - 2,833.2
   * - release-1.2-rc3
     - 53f056d
     - gsoa
     - sign-off
     - +22.8
     - 0
     - +8.9
     - 0
     - 0
     - 765.5
   * - release-1.2-rc3
     - 53f056d
     - gsoa_merge (eco_a)
     - sign-off, failed equiv
     - +12.6
     - 0
     - +5.5
     - 0
     - 0
     - 2,836.0
   * - release-1.2-rc3
     - 53f056d
     - gsoa (eco_a)
     - sign-off, failed levels
     - +18.8
     - 0
     - +8.9
     - 0
     - 0
     - 765.5
   * - release-1.2-rc3
     - 53f056d
     - gsoa_slice (eco_b)
     - sign-off
     - +22.1
     - 0
     - +10.6
     - 0
     - 0
     - 1,855.0
   * - release-1.2-rc3
     - 53f056d
     - gsoa (eco_b)
     - sign-off
     - +22.8
     - 0
     - +8.9
     - 0
     - 0
     - 765.5
   * - eco-6
     - 5d6b038
     - gsoa_merge (eco_a)
     - sign-off
     - +12.3
     - 0
     - +5.5
     - 0
     - 0
     - 2,836.1
   * - eco-6
     - 5d6b038
     - gsoa (eco_a)
     - sign-off
     - +19.0
     - 0
     - +8.9
     - 0
     - 0
     - 765.5
   * - buffer-1
     - working tree
     - gsoa_merge
     - route
     - -19.7
     - -1,216.2
     - +5.3
     - 0
     - 0
     - 2,946.9
   * - buffer-2
     - working tree
     - gsoa_merge
     - route
     - +6.1
     - 0
     - +7.1
     - 0
     - 0
     - 2,948.8
   * - buffer-2
     - working tree
     - gsoa_merge (eco_a)
     - route, failed
     - -10.6
     - 
     - 
     - 0
     - 0
     - 
   * - buffer-3
     - 8e84c64
     - gsoa_merge
     - route
     - +14.6
     - 0
     - +6.0
     - 0
     - 0
     - 2,946.4
   * - buffer-3
     - a91f855
     - gsoa_merge (eco_a)
     - route
     - +1.6
     - 0
     - +6.0
     - 0
     - 0
     - 2,952.9
   * - release-1.2
     - c5da5b8
     - gsoa_slice
     - sign-off
     - +22.1
     - 0
     - +10.6
     - 0
     - 0
     - 1,855.0
   * - release-1.2
     - c5da5b8
     - gsoa_merge
     - sign-off
     - +13.0
     - 0
     - +3.0
     - 0
     - 0
     - 2,946.4
   * - release-1.2
     - c5da5b8
     - gsoa
     - sign-off
     - +18.6
     - 0
     - +8.5
     - 0
     - 0
     - 800.3
   * - release-1.2
     - c5da5b8
     - gsoa_merge (eco_a)
     - sign-off
     - +2.5
     - 0
     - +3.2
     - 0
     - 0
     - 2,952.9
   * - release-1.2
     - c5da5b8
     - gsoa (eco_a)
     - sign-off
     - +1.8
     - 0
     - +8.5
     - 0
     - 0
     - 800.3
   * - release-1.2
     - c5da5b8
     - gsoa_slice (eco_b)
     - sign-off
     - +22.1
     - 0
     - +10.6
     - 0
     - 0
     - 1,855.0
   * - release-1.2
     - c5da5b8
     - gsoa (eco_b)
     - sign-off
     - +18.6
     - 0
     - +8.5
     - 0
     - 0
     - 800.3
   * - eco-7
     - c49d72d
     - gsoa_merge (eco_a)
     - sign-off
     - +3.6
     - 0
     - +3.2
     - 0
     - 0
     - 2,956.5
   * - eco-7
     - c49d72d
     - gsoa (eco_a)
     - sign-off, partial
     - +4.9
     - 0
     - +8.5
     - 0
     - 0
     - 800.3
   * - release-1.3-rc1
     - 699b4ca
     - every level
     - sign-off
     - slice, merge pass; top failed ``constrained``; ``eco_a`` stopped
     - 
     - 
     - 
     - 
     - 
   * - eco-8
     - 4c4cc9a (tree)
     - gsoa_merge eco_a
     - layout
     - -4.0
     - 
     - 
     - 
     - 
     - 180 gates
   * - eco-9
     - 4c4cc9a
     - gsoa_merge eco_a
     - layout
     - -0.00
     - 
     - +6.2
     - 
     - 
     - 65 gates
   * - eco-10
     - (tree)
     - gsoa_merge eco_a
     - layout
     - -1.6
     - 
     - 
     - 
     - 
     - 79 gates
   * - release-1.3-rc2
     - 4c4cc9a
     - gsoa
     - sign-off
     - shift recovery -1042
     - 
     - 
     - 
     - 
     - stopped
   * - release-1.3
     - 4d7c460
     - gsoa_slice
     - sign-off
     - +26.6
     - 0
     - +10.2
     - 0
     - 0
     - 1,843.1
   * - release-1.3
     - 4d7c460
     - gsoa_merge
     - sign-off
     - +2.0
     - 0
     - +4.0
     - 0
     - 0
     - 2,956.2
   * - release-1.3
     - 4d7c460
     - gsoa
     - sign-off
     - +28.5
     - 0
     - +12.3
     - 0
     - 0
     - 735.1
   * - release-1.3
     - 0fd9373
     - gsoa_merge_eco_a
     - sign-off
     - +1.2
     - 0
     - +3.5
     - 0
     - 0
     - 2,966.4
   * - release-1.3
     - 4d7c460
     - gsoa_slice_eco_b
     - sign-off
     - +26.6
     - 0
     - +10.2
     - 0
     - 0
     - 1,843.1
   * - release-1.3
     - 4d7c460
     - gsoa_eco_b
     - sign-off
     - +28.5
     - 0
     - +12.3
     - 0
     - 0
     - 735.1

   * - release-1.4-rc1
     - d1760db
     - gsoa_merge_eco_a
     - sign-off
     - -1.67
     - -1.7
     - 
     - 
     - 
     - base passed but its pending rows
   * - merge-1 to merge-10
     - (tree)
     - gsoa_merge, eco_a
     - sign-off slack
     - see record
     - 
     - 
     - 
     - 
     - trials of the merge timing
   * - release-1.4-rc2
     - ee4922f
     - gsoa_merge, gsoa_slice
     - sign-off
     - +9.4
     - 0
     - +3.7
     - 
     - 
     - merge ``sdc``, slice 47.4%: stopped
   * - release-1.4
     - 6aad1e2
     - gsoa_slice
     - sign-off
     - +22.1
     - 0
     - +9.7
     - 0
     - 0
     - 1,860.9
   * - release-1.4
     - 6aad1e2
     - gsoa_merge
     - sign-off
     - +9.4
     - 0
     - +3.7
     - 0
     - 0
     - 3,155.0
   * - release-1.4
     - 6aad1e2
     - gsoa
     - sign-off
     - +34.6
     - 0
     - +9.5
     - 0
     - 0
     - 811.6
   * - release-1.4
     - 6aad1e2
     - gsoa_merge_eco_a
     - sign-off
     - +1.9
     - 0
     - +3.7
     - 0
     - 0
     - 3,159.1
   * - release-1.4
     - 6aad1e2
     - gsoa_slice_eco_b
     - sign-off
     - +22.1
     - 0
     - +9.7
     - 0
     - 0
     - 1,860.9
   * - release-1.4
     - 6aad1e2
     - gsoa_eco_a
     - sign-off
     - +6.2
     - 0
     - +9.5
     - 0
     - 0
     - 811.6
   * - release-1.4
     - 6aad1e2
     - gsoa_eco_b
     - sign-off
     - +34.6
     - 0
     - +9.5
     - 0
     - 0
     - 811.6
   * - eq-1
     - 6aad1e2
     - gsoa_slice_eco_b
     - equivalence
     - 
     - 
     - 
     - 
     - 
     - INCONCLUSIVE, 1,884 s
   * - eq-2
     - 6aad1e2
     - gsoa_slice
     - equivalence
     - 
     - 
     - 
     - 
     - 
     - INCONCLUSIVE, 1,036 s
   * - eq-3
     - 6aad1e2
     - gsoa_slice
     - equivalence, registers paired
     - 
     - 
     - 
     - 
     - 
     - no answer
   * - eq-4
     - a9b6933
     - gsoa_slice
     - equivalence
     - 
     - 
     - 
     - 
     - 
     - EQUIVALENT, 23 s
   * - release-1.5
     - a9b6933
     - gsoa_slice
     - sign-off
     - +30.6
     - 0
     - +9.2
     - 0
     - 0
     - 1,866.0
   * - release-1.5
     - a9b6933
     - gsoa_merge
     - sign-off
     - +9.4
     - 0
     - +3.7
     - 0
     - 0
     - 3,155.0
   * - release-1.5
     - a9b6933
     - gsoa
     - sign-off
     - +37.2
     - 0
     - +8.5
     - 0
     - 0
     - 809.4
   * - release-1.5
     - a9b6933
     - gsoa_merge_eco_a
     - sign-off
     - +1.9
     - 0
     - +3.7
     - 0
     - 0
     - 3,159.1
   * - release-1.5
     - a9b6933
     - gsoa_slice_eco_b
     - sign-off
     - +30.6
     - 0
     - +9.2
     - 0
     - 0
     - 1,866.0
   * - release-1.5
     - a9b6933
     - gsoa_eco_a
     - sign-off
     - +10.3
     - 0
     - +8.5
     - 0
     - 0
     - 809.4
   * - release-1.5
     - a9b6933
     - gsoa_eco_b
     - sign-off
     - +37.2
     - 0
     - +8.5
     - 0
     - 0
     - 809.4
   * - bench-1
     - 38e24e3
     - gsoa
     - fabric reset testbench
     - 
     - 
     - 
     - 
     - 
     - FAIL, 273 errors in 1,188 stopped-clock points
   * - top-1
     - working tree
     - gsoa
     - sign-off
     - +37.8
     - 0
     - +7.9
     - 0
     - 0
     - 824.9; crossings failed
   * - top-2
     - working tree
     - gsoa
     - sign-off
     - +33.8
     - 0
     - +9.0
     - 0
     - 0
     - 844.5
   * - release-1.6
     - 7ffab8e
     - gsoa_slice
     - sign-off
     - +30.6
     - 0
     - +9.2
     - 0
     - 0
     - 1,866.0
   * - release-1.6
     - 7ffab8e
     - gsoa_merge
     - sign-off
     - +9.4
     - 0
     - +3.7
     - 0
     - 0
     - 3,155.0
   * - release-1.6
     - 7ffab8e
     - gsoa
     - sign-off
     - +33.8
     - 0
     - +9.0
     - 0
     - 0
     - 844.5
   * - release-1.6
     - 7ffab8e
     - gsoa_merge_eco_a
     - sign-off
     - +1.9
     - 0
     - +3.7
     - 0
     - 0
     - 3,159.1
   * - release-1.6
     - 7ffab8e
     - gsoa_slice_eco_b
     - sign-off
     - +30.6
     - 0
     - +9.2
     - 0
     - 0
     - 1,866.0
   * - release-1.6
     - 7ffab8e
     - gsoa_eco_a
     - sign-off
     - +5.5
     - 0
     - +9.0
     - 0
     - 0
     - 844.5
   * - release-1.6
     - 7ffab8e
     - gsoa_eco_b
     - sign-off
     - +33.8
     - 0
     - +9.0
     - 0
     - 0
     - 844.5

``place-1`` and ``merge-2`` are described in the first placement record, ``synth-1`` in the first synthesis record, ``pass-1`` in the record of the first full pass, ``grid-2`` in the record of the top's power grid, and ``eco-1`` in the record of the ECO revisions. ``pass-2`` is the run of ``make signoff`` on a clean checkout, whose layouts equal those of ``grid-2`` byte for byte; its own checks all passed but flat timing, which missed setup by 0.24 ps (see the top power grid record). The sign-off rows come from whole runs of the sign-off command, whose main figures ``runs/signoff.csv`` keeps. The placement rows come from the layout flow's own report at that stage. ``outline-1`` to ``outline-4`` are described in the record of the outline at RTL freeze: the trials ran in the working tree before the commit that names the outline (``3d7d527``), and ``outline-4`` is the run of ``make signoff-base`` on a clean checkout of ``aa99681``, whose own checks all passed, flat timing included. ``eco-2`` are the sign-off runs of both revisions on the layouts of ``outline-4``, described at the end of the record of the ECO revisions. ``release-1.0`` is the run of ``make signoff`` on a clean checkout of ``8667144`` that cut release 1.0, base and both revisions, described in the record of release 1.0; its layouts equal those of ``outline-4`` and ``eco-2`` byte for byte. ``spares-1`` are the sign-off runs of the base with spare cells in the project's checkout, described in the record of the spare cells, whose pictures ``gsoa_spares.png``, ``gsoa_merge_spares.png`` and ``gsoa_slice_spares.png``, and the three ``*_final.png`` pictures, ``make runs-pictures`` generated from those layouts. ``eco-3`` is ``eco_a``'s first run on that base, whose equivalence check failed on 1,049 registers (four gates took both readies), and ``eco-4`` its runs after the fix; the top's run of ``eco-4`` failed power, IR and levels only because the partition's run stood in a folder that the top's configuration does not read, and record against the release 1.0 figures. ``metal-a1`` to ``metal-a3`` are the three forms of the metal-only ``eco_b``, described in its record; the first two ran in a working tree and were judged on their slack alone. ``release-1.1-rc1`` is the run of ``make signoff`` on a clean checkout of ``4ae21c1`` meant to cut release 1.1, described in its record: every sign-off run and own script passed, and its hand-off step failed on the order of two make variables, fixed in ``3d600a9``; its base layouts equal those of ``spares-1`` byte for byte. ``release-1.1`` is the run of ``make signoff`` on a clean checkout of ``cdbbde6`` that cut release 1.1, base and both revisions, described in the record of release 1.1; every sign-off run, own script and readback passed, and its figures and GDS equal those of ``release-1.1-rc1``. ``power-1.1`` is ``make signoff-base`` of ``5e80d50`` in the project's checkout on a new machine, which rebuilt the layouts of release 1.1 and broke their power down (Power of release 1.1). ``gates-1`` is ``make signoff-base`` of ``db74298``, the register file clock gates, in a checkout of its own (Register file clock gates); every check passed but the record of release 1.1's figures. The hold column of these and later rows is the worst hold at FF; the merge's worst hold of all corners is at SS (+3.6 ps, an input port path). ``eco-5`` are both revisions rebuilt on that base in the project's checkout, with the changes that ``a0609da`` to ``75985ad`` commit, and their sign-off runs, which passed every check but the record of release 1.1's figures and, at the tops, the levels check that reads the partitions' verdicts. ``release-1.2-rc1`` (``667cef7``) and ``release-1.2-rc2`` (``65ad63a``) are candidate runs of ``make signoff`` on clean checkouts, stopped early and described in the record of release 1.2; the base figures of ``rc2`` equal those of ``gates-1``. ``release-1.2-rc3`` is the run of ``make signoff`` on a clean checkout of ``53f056d``, on the outline of release 1.1 again, in which every configuration but ``eco_a``'s passed (Release 1.2); ``eco-6`` are ``eco_a``'s layout, sign-off runs and own scripts again, in a checkout of ``5d6b038`` on a copy of that run's base. ``buffer-1`` to ``buffer-3`` are trial layouts of the merge with trailing markers in the project's checkout, with the layout flow's own figures after routing (hold is the worst of SS and FF there), described in the record of release 1.2 (Repairs after the candidate): the join formed from the bus in six gates, the bus selecting last, and the readies alone in the last gate, with ``eco_a`` on the last two. ``release-1.2`` is the run of ``make signoff`` on a clean checkout of ``c5da5b8`` that made release 1.2, base and both revisions, in which every configuration passed in sign-off and with ``--release``, and every own script but the merge's floorplan check (48.3%) and ``eco_a``'s flat timing (-2.61 ps) passed (Release 1.2). ``eco-7`` is ``eco_a`` again in the project's checkout on the base of ``release-1.2``, with the layout step's repair allowed to trade more area (``c49d72d``): its merge passed sign-off, its top passed every check but those that read the merge's run from the folder of a whole run (power, IR, levels, goals, record), and its flat timing passed at +0.54 ps. ``release-1.3-rc1`` (``699b4ca``) and ``release-1.3-rc2`` (``4c4cc9a``) are candidate runs of ``make signoff`` on clean checkouts, and ``eco-8`` to ``eco-10`` the three forms of ``eco_a`` on the repaired merge in the project's checkout, judged by the revision's own timing after its repair (Release 1.3). ``release-1.3`` is the run of ``make signoff`` on a clean checkout of ``4d7c460`` that made release 1.3, with ``eco_a``'s configurations run again at ``0fd9373`` on the same layouts; the area column of its rows is the cell area in um2 from sign-off. ``release-1.4-rc1`` (``d1760db``) and ``release-1.4-rc2`` (``ee4922f``) are candidate runs of ``make signoff`` on clean checkouts, and ``merge-1`` to ``merge-10`` the trials of the merge's timing between them in the project's checkout, judged by sign-off's ``slack`` check alone (Release 1.4). ``release-1.4`` is the run of ``make signoff`` on a clean checkout of ``6aad1e2`` that made release 1.4; the area column of its rows is the cell area in um2 from sign-off. ``eq-1`` to ``eq-4`` are equivalence runs of the routed slice of ``release-1.4`` and of a trial layout with the change of ``a9b6933``, outside the project's build, that found why the project's own run ended INCONCLUSIVE (Release 1.5). ``release-1.5`` is the run of ``make signoff`` on a clean checkout of ``a9b6933`` that made release 1.5, base and both revisions, in which every configuration and every own script passed (Release 1.5); the area column of its rows is the cell area in um2 from sign-off. ``bench-1`` is the fabric reset testbench with its stopped-clock cases on the core half of release 1.5, which fails (Release 1.6). ``top-1`` and ``top-2`` are layouts of the top and their sign-off runs in the project's checkout with the first and the released version of the core half's acknowledge, which failed only the checks that read the partitions' runs and the record of release 1.5's figures, and ``top-1`` the crossing check too (Release 1.6). ``release-1.6`` is the run of ``make signoff`` on a clean checkout of ``7ffab8e`` that made release 1.6, base and both revisions, in which every configuration and every own script passed (Release 1.6); the area column of its rows is the cell area in um2 from sign-off.

Records
-------

.. toctree::
   :maxdepth: 1

   first_synthesis
   first_placement
   first_full_pass
   top_power_grid
   eco_revisions
   view_accuracy
   outline
   release_1_0
   spare_cells
   eco_b_metal
   release_1_1_rc1
   release_1_1
   power_1_1
   macro_clock_gates
   release_1_2
   power_1_2
   release_1_3
   release_1_4
   release_1_5
   release_1_6
