fcfd48c9400813484b3d1c8bd9d3a127fa2527999e8edd018ad70ba0328d7586  grebe.def
d43e485623c7e6e6107ae39b070fa64a6c4061aee9bb704e407c54c2363be0b7  grebe.gds
