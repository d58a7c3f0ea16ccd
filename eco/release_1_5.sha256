# release 1.5's routed layouts, from the release run of commit be7612f at eight threads; written by scripts/layout_digest.py --write
9c4dc3d7f85343951845018b98be5f807321ddc51911d06a7daf8bd09a3d1dd0  build/jrx_lane/6_final.def
aff3fce6aadb02c88003a713cc31283fff153e3ecbcdfc8acb401259aafd7013  build/jrx_lane/6_final.v
d811c46e49c77ba49a94dd41cab94073200bf4f35e6300119d45a1469618d807  build/jrx_lane/jrx_lane.gds
325bfd968d160e4ec6705b5f019fd5548ed6eab63ba21056c81e3efefa873234  build/gazelle_jrx/6_final.def
477817676aaf8549b243c41098b78c4259ac8b3ac8acb5b54f30ac6b22b6d4ac  build/gazelle_jrx/6_final.v
a35d42fe9d16e52c71fb93fc2dabe28aba005a0724ba4acb408f700ce4150e32  build/gazelle_jrx/gazelle_jrx.gds
