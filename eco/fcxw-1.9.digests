# Start layout of the derivative fcxw, release 1.9
# The final DEF and GDS of fcxw that the flow of commit 1acd8f9 builds, as run 53 (make signoff from a clean
# checkout) built them, byte for byte as run 52 had. The DEF is compared byte for byte, and the GDS writer writes
# no dates, so the content sha256 of the GDS is its sha256. Both were taken with
# "python3 flow/metal_eco_start.py digest" on fcx.def and fcx.gds of run 53.
commit 1acd8f9ed4a559d4e6ff3b001fd736b30e01a025
def_sha256 24789abcd3dad45d589bc53cbc2bbccabfceac9309813186383ee23bd302b3de
gds_content_sha256 7ef5360f6ff22cede6d5715f0fbd58094e8d3da09002bfb8ee158951873965df
