# Start layout of the derivative fcxw, release 1.8
# The final DEF and GDS of fcxw that the flow of commit 68c920b builds, as run 51 (make signoff from a clean
# checkout) built them, byte for byte as runs 48 and 50 had on commits eac8df6 and 5d7a46d. The DEF is compared byte for byte, and the
# GDS writer writes no dates, so the content sha256 of the GDS is its sha256. Both were taken with
# "python3 flow/metal_eco_start.py digest" on fcx.def and fcx.gds of runs 48, 50 and 51.
commit 68c920bd166f9266fdac5d84f06b09fcfd060195
def_sha256 d333791eeb34555c771bae9ec5bc4f64dd0a7f184d29282db7580e68d7eacf1c
gds_content_sha256 100bc6677551941ba1cacc0fad0d08f315f3574bdd9118510513e9c58e1c9c1d
