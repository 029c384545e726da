# Start layout of the compact derivative fcxc, release 1.9
# The final DEF and GDS of fcxc that the flow of commit 1acd8f9 builds, as run 53 (make signoff from a clean
# checkout) built them, byte for byte as run 52 had. The DEF is compared byte for byte, and the GDS writer writes
# no dates, so the content sha256 of the GDS is its sha256. Both were taken with
# "python3 flow/metal_eco_start.py digest" on fcx.def and fcx.gds of run 53.
commit 1acd8f9ed4a559d4e6ff3b001fd736b30e01a025
def_sha256 2f881f283e5b37a987af0945b8dc1cc289744f826ed797d763afc64683d297c7
gds_content_sha256 32a6534dbae8d97889770a4e6c1b0e60d11e0abcee41f53b543f1ddd9eac5da4
