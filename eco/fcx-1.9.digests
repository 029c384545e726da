# Start layout of the block fcx, release 1.9
# The final DEF and GDS of fcx that the flow of commit 1acd8f9 builds, as run 53 (make signoff from a clean
# checkout) built them, byte for byte as run 52 had. The DEF is compared byte for byte, and the GDS writer writes
# no dates, so the content sha256 of the GDS is its sha256. Both were taken with
# "python3 flow/metal_eco_start.py digest" on fcx.def and fcx.gds of run 53.
commit 1acd8f9ed4a559d4e6ff3b001fd736b30e01a025
def_sha256 2fc65735c57e1273bc271f643456a739e3bc6e76d8a4c44b91891755d7f14a48
gds_content_sha256 c1f5be40bf6f7cba852af0de089e86714a5870473b5c53f894f095bc6ec426b5
