# Moves the first placed fill cell of the top to the west edge of its row
# fails: top_as_released
0,/^    - .* + PLACED ( [0-9]* [0-9]* )/s/+ PLACED ( [0-9]* /+ PLACED ( 0 /
