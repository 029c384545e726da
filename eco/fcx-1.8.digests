# Start layout of the block fcx, release 1.8
# The final DEF and GDS of fcx that the flow of commit 68c920b builds, as run 51 (make signoff from a clean
# checkout) built them. The DEF is compared byte for byte, and the GDS writer writes no dates, so the content
# sha256 of the GDS is its sha256. Both were taken with "python3 flow/metal_eco_start.py digest" on fcx.def and
# fcx.gds of run 51.
commit 68c920bd166f9266fdac5d84f06b09fcfd060195
def_sha256 0f3048afde19fae07080cff4bacb659cc3fb57f1d5da90834492af904f4bfca6
gds_content_sha256 246797bc7e4bd2def0e2bf6a7f11907d57cc8db06fd859c86700977a210901e1
