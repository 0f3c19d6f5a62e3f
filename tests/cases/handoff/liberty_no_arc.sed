/^    pin("dl_valid") {$/,/^    }$/{
/^      timing() {$/,/^      }$/d
}
