# fixes of the 160 MHz grade's B0 for what the held route of the patch alone left
