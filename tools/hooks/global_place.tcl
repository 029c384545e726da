# Sign-off aim from placement on

# Have timing, repair and reports foretell sign-off from here on; the setting stays in the database. Port
# budgets are fixed times and not shares of the period, so they must not grow with it.
set_signoff_aim -ports 0
