# release 1.6's routed layouts, from the release run of commit fce7674 at eight threads; written by scripts/layout_digest.py --write
9c4dc3d7f85343951845018b98be5f807321ddc51911d06a7daf8bd09a3d1dd0  build/jrx_lane/6_final.def
aff3fce6aadb02c88003a713cc31283fff153e3ecbcdfc8acb401259aafd7013  build/jrx_lane/6_final.v
d811c46e49c77ba49a94dd41cab94073200bf4f35e6300119d45a1469618d807  build/jrx_lane/jrx_lane.gds
984159c5e94ec1d72535cdf2363a67d619295a3df99e6ea1ae40f12c04d9c260  build/gazelle_jrx/6_final.def
33ea9e0e4b1a891a65942e3153e4ac33ea2499ddc88a8ed1114607295216b504  build/gazelle_jrx/6_final.v
c5f81de2203e3fae78064d901d4b1066ca4cc5432a8b9d2c0124b486d45bbb6f  build/gazelle_jrx/gazelle_jrx.gds
