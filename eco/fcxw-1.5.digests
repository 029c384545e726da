# Start layout of the derivative fcxw, release 1.5
# The final DEF and GDS of fcxw that the flow of commit dbe4522 builds, as run 38 (working checkout) and
# run 39 (clean checkout) built them, byte for byte. The DEF is compared byte for byte, and the GDS writer
# writes no dates, so the content sha256 of the GDS is its sha256. Both were taken with
# "python3 flow/metal_eco_start.py digest" on fcx.def and fcx.gds of run 39.
commit dbe45220966e68e01a6f60ffc57165eac0d6cc68
def_sha256 2eee6bb1f09e21e9a420ffbc4099e1240b3ff96fa41d89745389084be5ffec06
gds_content_sha256 72f0b2ab761a8d4e239379d8f3ca831c77f7638793b424f82f2bbfaf7a1849a7
