# Query tile, derivative K16: function entries of its sign-off configuration
