# release 1.3's routed layouts, from a build of commit 90d0e9f at eight threads; written by scripts/layout_digest.py --write
75654b152188c367436c54f13a3a3ee82b7e2e4a2f5d99c8013ef542417239b2  build/jrx_lane/6_final.def
fbdbde800f4d066d818170a28d421cc39dbbb28e150072cccda2b1d80872cc08  build/jrx_lane/6_final.v
1f5e6b271159059e472d513b293b73191cd667b64d352918fec2d3c9f2b18799  build/jrx_lane/jrx_lane.gds
b0012672e470c54a49e5bfa59d626f775f942e2b288621a73f9a5fc30b6ed686  build/gazelle_jrx/6_final.def
c71fc9b0a19a65f80bbe4a20248aa60f97dcf0c9b611cd323f0ea17d91f85166  build/gazelle_jrx/6_final.v
5c266b09d0043c0832a3b864404b274942cdf135f6a50de44e2951de0ae44975  build/gazelle_jrx/gazelle_jrx.gds
