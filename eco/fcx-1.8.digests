# Start layout of the block fcx, release 1.8
# The final DEF and GDS of fcx that the flow of commit eac8df6 builds, as run 48 (make signoff from a clean
# checkout) built them. The DEF is compared byte for byte, and the GDS writer writes no dates, so the content
# sha256 of the GDS is its sha256. Both were taken with "python3 flow/metal_eco_start.py digest" on fcx.def and
# fcx.gds of run 48.
commit eac8df6f416d094dd835b6db58caaa3e31ba0722
def_sha256 baba2d73d21b88261810dc13bc2f01d5f78de445f569edde9ebe9cc0aa0a3bfd
gds_content_sha256 29fb6c485d707e90a277f23904b1df4b83acb6544cbb553ee0302ccc09ae16ea
