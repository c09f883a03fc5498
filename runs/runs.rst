==========
Run table
==========

Every run that decided something is listed below with the last stage it
reached. Slack is at SS for setup and at FF for hold, with ideal clocks at
placement, propagated clocks after the clock tree, and sign-off's figures
for a run that reached sign-off. Overflow is the global-route estimate at
placement, or the detailed router's last count after routing. Area is the
standard-cell and macro area reported by the flow. A trial ran on scripts
that were changed before the next commit.

========================== ======= ========= ========= ========== ========= ============ ====== ================ ====================================
Run                        Commit  Level     Stage     WNS (ps)   TNS (ps)  Hold (ps)    Ovfl.  Area (um2)       Record
========================== ======= ========= ========= ========== ========= ============ ====== ================ ====================================
port, ABC at 909 ps        8d61f6e are_port  place     -118.7     -9,241.3  -16.3        n/r    5,209            port_place_abc_target
port, ABC at 640 ps        8d61f6e are_port  place     -12.6      -18.1     -15.5        0      5,137            port_place_abc_target
port, TXQ 15, old lane     5cbdc09 are_port  place     -35.3      -217.8    n/r          n/r    n/r              port_place_rtl_paths
port, lane repaired        b63e72f are_port  place     +20.7      0.0       -15.9        0      n/r              port_place_rtl_paths
port, new budgets          6f334ca are_port  place     -49.5      -174.8    n/r          n/r    5,865            (this table)
tile, 64 contexts          64f531f are_tile  place     -626.6     -196,229  -28.4        high   54,448           tile_place_operand_path
tile, 40 contexts          b63e72f are_tile  place     -568.9     -143,321  n/r          n/r    57,707           tile_place_operand_path
tile, groups by pocket     b63e72f are_tile  place     -535.9     -184,700  -19.0        10,473 n/r              tile_place_operand_path
tile, request register     4ee884a are_tile  place     -90.1      -2,160    -19.2        5      57,586           tile_place_operand_path
tile, ingest and read box  5cd2014 are_tile  place     -24.2      -56.1     -19.2        76     57,572           tile_place_ingest_read
port, route 1              3215df8 are_port  sign-off  -15.0      -223.0    -13.6        2      6,287            port_route_eco
port, route 2 with ECO     808a6d6 are_port  sign-off  -9.6       -288.7    -5.7         0      6,224            port_route_eco
port, route 3 with ECO     3b5b06b are_port  sign-off  -2.3       -2.3      -11.7        0      6,258            port_route_budgets
port, route 4 with ECO     3bea532 are_port  sign-off  +2.1       0.0       +1.7         0      6,279            port_route_budgets
tile, tree builder alone   trial   are_tile  cts       +0.1       0.0       +9.9         n/r    58,555           tile_clock_tree
tile, trims, middle        trial   are_tile  cts       +0.1       0.0       -83.0        n/r    58,591           tile_clock_tree
tile, trims, mean          83006b5 are_tile  cts       -35.2      -70.1     -64.5        n/r    58,628           tile_clock_tree
tile, route, 30 rounds     83006b5 are_tile  groute    -734.2     n/r       -423.6       3,521  58,628           tile_route
tile, route, 8 rounds      b093194 are_tile  groute    -73.0      -3,799.9  -59.4        4,263  58,628           tile_route
tile, route 2, trial       trial   are_tile  groute    -88.3      -2,932.2  -54.1        4,084  58,578           tile_route
tile, route 2, tree        0963ff8 are_tile  cts       +12.2      0.0       -114.7       n/r    58,635           tile_route
tile, route 2, 2nd groute  trial   are_tile  groute    -92.4      -566.4    -131.0       4,232  58,886           tile_route
tile, route 2 with ECO     c071213 are_tile  eco       -111.1     -777.3    -126.6       31,437 58,706           tile_route
tile, route 2 sign-off     c071213 are_tile  sign-off  -111.1     -788.6    -117.1       31,437 58,706           tile_route
tile, pins spread A        trial   are_tile  place     -136.2     -9,260.3  -14.2        32     58,049           tile_pin_plan_trial
tile, pins spread B        trial   are_tile  place     -70.2      -7,606.3  -14.0        14     58,038           tile_pin_plan_trial
port, route 5 with ECO     56243b0 are_port  sign-off  +2.6       0.0       +7.9         0      n/r              pin_plan_route
port, route 6 with ECO     85403cb are_port  sign-off  +9.9       0.0       +5.1         0      6,336            pin_plan_route
tile, route 3              85403cb are_tile  place     -104.1     -664.7    -4.7         39     58,046           pin_plan_route
tile, route 3, tree        85403cb are_tile  cts       +20.1      0.0       -74.0        n/r    58,578           pin_plan_route
tile, route 3, 2nd groute  85403cb are_tile  groute    -62.3      -649.7    -72.3        3,854  58,628           pin_plan_route
tile, placement views base trial   are_tile  place     -47.9      -368.3    -4.0         5      58,095           tile_clock_feed
tile, density limits D     trial   are_tile  place     -109.1     -2,084.5  -8.0         319    58,154           tile_clock_feed
tile, route 4              d116a7c are_tile  place     -118.0     -1,771.7  -4.1         10     58,079           tile_clock_feed
tile, route 4, tree        d116a7c are_tile  cts       +22.1      0.0       +4.3         n/r    58,599           tile_clock_feed
tile, route 4, sign-off    d116a7c are_tile  sign-off  -15.8      -106.9    -28.9        8,511  n/r              tile_route4_signoff
tile, route 4, delay ECO   263a2d8 are_tile  sign-off  -14.2      -86.3     +2.1         8,646  58,668           tile_route4_eco
tile, route 5              trial   are_tile  place     -77.1      -1,012.4  -4.0         270    58,221           tile_route5
tile, route 5, tree        trial   are_tile  cts       +8.2       0.0       +10.0        n/r    58,763           tile_route5
tile, route 5, groute      trial   are_tile  groute    -294.0     -6,049.0  -49.0        4,880  n/r              tile_route5
tile, route 5, old grid    trial   are_tile  groute    -131.5     -1,285.8  -91.5        609    n/r              tile_route5
tile, route 5, committed   4bf84e3 are_tile  place     -111.9     -5,475.2  -4.5         n/r    n/r              tile_route5
tile, route 5, tree 2      4bf84e3 are_tile  cts       -17.1      -32.1     +7.2         n/r    58,847           tile_route5
tile, route 5, 2nd groute  4bf84e3 are_tile  groute    -54.3      -412.6    -66.4        535    58,925           tile_route5
tile, route 5B, 2nd groute trial   are_tile  groute    -31.0      -221.4    -66.2        663    58,943           tile_route5
tile, route 5, grid x1     trial   are_tile  groute    -58.4      -1,608.2  -94.5        907    n/r              tile_grid_partition_straps
port, straps 0.408 um      trial   are_port  cts       +0.4       0.0       +10.0        n/r    6,286            tile_grid_partition_straps
tile, route 6              bbed850 are_tile  place     -88.6      -3,541.8  -7.4         n/r    58,245           tile_route6
tile, route 6, tree        bbed850 are_tile  cts       -48.4      -221.6    +10.0        n/r    58,903           tile_route6
tile, route 6, 2nd groute  bbed850 are_tile  groute    -63.3      -972.5    -74.2        814    59,004           tile_route6
tile, route 6, ECO         bbed850 are_tile  eco       -147.2     -658.4    -1.0         1,179  59,121           tile_route6
tile, route 6, ECO 2       9fb908a are_tile  eco       -85.4      -373.8    -35.3        560    59,108           tile_route6
tile, route 6, sign-off    9fb908a are_tile  sign-off  -85.4      -853.3    -22.7        560    59,108           tile_route6
tile, route 7, tree        71bc7b7 are_tile  cts       +20.0      0.0       +10.0        n/r    59,026           tile_route7
tile, route 7, 2nd groute  71bc7b7 are_tile  groute    -42.9      -637.8    -6.9         636    59,236           tile_route7
tile, route 7, ECO         c76f8e5 are_tile  eco       -33.1      -315.1    -19.3        345    59,241           tile_route7
tile, route 7, sign-off    c76f8e5 are_tile  sign-off  -10.7      -18.7     -19.3        349    59,241           tile_route7
port, route 8 with ECO     7677d2f are_port  sign-off  +8.1       0.0       +3.3         0      6,337            tile_route8
tile, route 8              7677d2f are_tile  place     -170.7     -3,722.9  -3.4         n/r    58,266           tile_route8
tile, route 8, tree        7677d2f are_tile  cts       -58.7      -152.6    +10.0        n/r    59,247           tile_route8
tile, route 8, 2nd groute  7677d2f are_tile  groute    -47.8      -2,518.2  -42.9        632    59,498           tile_route8
tile, route 8, ECO 1       7677d2f are_tile  eco       -139.4     -2,321.1  -40.0        12     59,511           tile_route8
tile, route 8, ECO 2       9c7b0f5 are_tile  eco       -80.8      -1,368.4  -39.4        17     59,506           tile_route8
tile, route 8, sign-off    9c7b0f5 are_tile  sign-off  -80.8      -1,351.0  -39.4        0      59,506           tile_route8
port, straps 0.408 um (2)  trial   are_port  route     -1.9       -1.9      +10.0        11     6,276            tile_route9
tile, route 9              e1bf39a are_tile  place     -84.5      -5,208.4  -4.7         n/r    58,218           tile_route9
tile, route 9, tree        e1bf39a are_tile  cts       +20.1      0.0       +10.1        n/r    58,763           tile_route9
tile, route 9, 2nd groute  e1bf39a are_tile  groute    -61.2      -1,693.5  -56.6        628    59,006           tile_route9
tile, route 9, ECO 1       e1bf39a are_tile  eco       -34.7      -347.3    -8.0         0      59,035           tile_route9
tile, route 9, sign-off 1  e1bf39a are_tile  sign-off  -28.1      -189.4    -16.2        0      59,035           tile_route9
tile, route 9, ECO 2       4237601 are_tile  eco       -55.4      -229.3    -8.6         0      59,015           tile_route9
tile, route 9, sign-off    4237601 are_tile  sign-off  -50.7      -196.1    -21.1        0      59,015           tile_route9
tile, route 10             cfbd8fc are_tile  place     -97.7      -5,963.8  -3.2         n/r    58,223           tile_route10
tile, route 10, tree       cfbd8fc are_tile  cts       +20.0      0.0       +10.0        n/r    58,765           tile_route10
tile, route 10, 2nd groute cfbd8fc are_tile  groute    -42.0      -1,186.4  -4.2         836    59,007           tile_route10
tile, route 10, ECO        bb41d4f are_tile  eco       -56.7      -86.5     -8.2         0      59,027           tile_route10
tile, route 10, sign-off 1 bb41d4f are_tile  sign-off  -56.7      -86.5     +0.5         0      59,027           tile_route10
tile, route 10, repair     b899b0c are_tile  eco       -28.1      -28.1     -0.8         0      59,028           tile_route10
tile, route 10, sign-off   b899b0c are_tile  sign-off  -28.1      -28.1     +2.0         0      59,028           tile_route10
port, route 11             15deb72 are_port  place     +23.5      0.0       -44.3        n/r    5,958            tile_route11
port, route 11, tree       15deb72 are_port  cts       -14.3      -48.9     +5.2         n/r    6,413            tile_route11
port, route 11, groute     15deb72 are_port  groute    -19.9      -57.3     +2.8         0      6,469            tile_route11
tile, route 11 trial 1     7313848 are_tile  place     -237.0     -10,487.7 -14.6        n/r    59,499           tile_route11
tile, route 11 trial 2     f29930b are_tile  place     -114.2     -2,755.3  -15.1        n/r    59,466           tile_route11
port, route 12, tree       76aee93 are_port  cts       -5.6       -9.4      +10.0        n/r    6,408            tile_route12
port, route 12, groute     76aee93 are_port  groute    -18.5      -85.3     +4.4         0      6,461            tile_route12
port, route 12, ECO        76aee93 are_port  eco       +8.0       0.0       -2.9         3      6,461            tile_route12
port, route 12, sign-off   76aee93 are_port  sign-off  +8.1       0.0       -3.1         3      6,461            tile_route12
tile, route 12 trial       trial   are_tile  place     -77.7      -2,336.9  -14.5        n/r    59,484           tile_route12
tile, route 12 trial, tree trial   are_tile  cts       +2.9       0.0       +10.0        n/r    60,015           tile_route12
tile, route 12 trial, grt  trial   are_tile  groute    -87.3      -11,355.6 -94.1        1,122  60,246           tile_route12
tile, route 12 trial, rte  trial   are_tile  route     n/r        n/r       n/r          101    60,246           tile_route12
port, ECO 13               3f9a5d2 are_port  eco       +8.8       0.0       +1.5         1      6,462            tile_route13
port, ECO 13, sign-off     3f9a5d2 are_port  sign-off  +11.0      0.0       +2.4         1      6,462            tile_route13
port, ECO 13 with blocks   trial   are_port  eco       n/r        n/r       n/r          17     n/r              tile_route13
tile, route 13             be68aeb are_tile  place     -80.5      -1,620.6  -14.6        n/r    59,466           tile_route13
tile, route 13, tree       be68aeb are_tile  cts       +20.0      0.0       +10.0        n/r    59,983           tile_route13
tile, route 13, groute     be68aeb are_tile  groute    -91.7      -2,693.8  -20.0        1,030  60,231           tile_route13
tile, route 13, route      be68aeb are_tile  route     -218.0     -33,324.8 -45.8        70     60,231           tile_route13
tile, route 13, ECO 1      be68aeb are_tile  eco       -108.0     -1,105.6  -27.4        547    60,241           tile_route13
tile, route 14             7fd84e7 are_tile  place     -89.7      -2,378.1  -14.3        n/r    59,496           tile_route14
tile, sized trims, tree    trial   are_tile  cts       -13.4      -16.9     +10.0        n/r    60,048           tile_route14
tile, route 14, tree       4fbada3 are_tile  cts       +20.0      0.0       +10.0        n/r    60,036           tile_route14
tile, route 14, groute     82a3c1d are_tile  groute    -109.7     -940.4    -30.9        961    60,275           tile_route14
tile, route 14, route      82a3c1d are_tile  route     -134.7     n/r       n/r          97     60,275           tile_route14
tile, route 14, ECO 1      82a3c1d are_tile  eco       -99.5      -1,232.3  -21.3        579    60,284           tile_route14
tile, route 14, sign-off   82a3c1d are_tile  sign-off  -99.5      -1,289    -23.0        579    60,284           tile_route14
port, route 15, padding    eb923ea are_port  route     -10.3      -63.2     +7.8         5      6,459            tile_route15
port, route 15, tree       84e13ee are_port  cts       -1.3       -1.3      +10.0        n/r    6,408            tile_route15
port, route 15, route      84e13ee are_port  route     -9.8       -50.1     +9.5         0      6,460            tile_route15
port, route 15, ECO 1      71057bd are_port  eco       +7.4       0.0       +6.6         766    6,461            tile_route15
port, route 15, ECO 2      797b007 are_port  eco       +7.4       0.0       +6.6         0      6,461            tile_route15
port, route 15, sign-off   797b007 are_port  sign-off  +6.8       0.0       +6.6         0      6,461            tile_route15
tile, trial on tree views  trial   are_tile  cts       +2.4       0.0       +10.0        n/r    59,986           tile_route15
tile, trial, groute        trial   are_tile  groute    -153.5     -62,468.8 -82.2        1,225  60,275           tile_route15
tile, trial, route         trial   are_tile  route     n/r        n/r       n/r          1      60,275           tile_route15
tile, trial, ECO           trial   are_tile  eco       -81.8      -5,200.8  -10.3        1      n/r              tile_route15
tile, route 15 placement   92f3cef are_tile  place     -83.2      -1,402.1  -14.6        n/r    59,478           tile_route15
port, route 16, ECO        bd8cb4f are_port  eco       +7.4       0.0       +6.6         0      6,461            tile_route16
tile, route 16 trial tree  trial   are_tile  cts       +19.0      0.0       +10.0        n/r    59,982           tile_route16
tile, route 16 placement   bd8cb4f are_tile  place     -83.2      -1,402.1  -14.6        n/r    59,478           tile_route16
tile, route 16, tree       bd8cb4f are_tile  cts       +12.8      0.0       +10.0        n/r    59,986           tile_route16
tile, route 16, route      bd8cb4f are_tile  route     -104.3     -1,685.8  -42.1        0      60,208           tile_route16
tile, route 16, ECO        001b044 are_tile  eco       -69.7      -2,623.9  -51.2        n/r    n/r              tile_route16
tile, route 16, ECO 2      30f5a5c are_tile  eco       -75.3      -2,440.7  -51.7        n/r    n/r              tile_route16
port, route 17, sign-off   4db73e2 are_port  sign-off  +6.8       0.0       +6.6         0      6,461            tile_route17
tile, route 17 placement   4db73e2 are_tile  place     -83.2      -1,402.1  -14.6        n/r    59,478           tile_route17
tile, route 17, tree       4db73e2 are_tile  cts       +12.8      0.0       +10.0        n/r    59,986           tile_route17
tile, route 17, groute     4db73e2 are_tile  groute    -29.5      -433.6    -24.8        1,095  60,227           tile_route17
tile, route 17, route      4db73e2 are_tile  route     -99.5      -4,020.2  -49.7        0      60,227           tile_route17
tile, route 17, ECO pass 1 4db73e2 are_tile  eco       -145.7     -8,254.0  -55.9        0      60,228           tile_route17
tile, route 17, ECO pass 2 4db73e2 are_tile  eco       -182.9     -2,036.2  -11.1        0      60,264           tile_route17
tile, route 17, ECO pass 3 4db73e2 are_tile  eco       -85.7      -3,296.2  -11.1        0      60,274           tile_route17
tile, route 17, sign-off   4db73e2 are_tile  sign-off  -85.7      -2,678    -8.0         0      60,274           tile_route17
========================== ======= ========= ========= ========== ========= ============ ====== ================ ====================================

The testbench runs are recorded in bench_workload_throughput. "n/r" marks a
figure that the run did not report. The top's area includes the four
partitions as macros.
